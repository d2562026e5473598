Irkutsk-RDC plan
================

Irkutsk-RDC is the remote directory cache of our CC-NUMA node controller. The
controller joins four local sockets to a fabric of up to 16 nodes. The block
caches lines homed on other nodes for the four sockets, and keeps a partial
directory of local lines that other nodes hold. Dirty data goes from owner to
requester in three hops, and the home queues conflicting requests per line
instead of refusing them. The protocol background (MSI states, sharer vectors,
64-byte lines, four ways, per-line ordering) follows "Design and verification of
a Loongson-3 bridge chip for system scaling" (sections 2 to 5).

The block is built in ASAP7 as one top level and eight copies of one hardened
slice. It is signed off at 0.88 GHz and raised to 0.92 GHz by timing ECO. The
pins are specified in the interface note (Irkutsk-RDC interface).

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
     - Planned cells
     - SRAMs
   * - top
     - rdc_top
     - port registers, ingress buffers, steer, egress scheduler, register
       block, reset synchronizers, u_slice0 to u_slice7
     - 16,000 own
     - none own
   * - slice
     - rdc_slice
     - one address slice, placed eight times
     - 26,000
     - 14

The parameter PENDING_ENTRIES of rdc_slice is the number of outstanding own
misses per slice (12 to 24, 16 planned). It is set once, after the first
synthesis, to bring the slice nearest 26,000 cells, and the top instantiates
the slice without overriding it.

Addresses and slices
--------------------

A line address is physical address bits 45:6 (40 bits, ``line``). The home node
is line[39:36]. The slice, set and tag are

- slice = line[2:0] xor line[12:10]
- set = line[9:3]
- tag = line[39:10]

so that line[2:0] = slice xor tag[2:0] gives the whole address back from slice,
set and tag. The memory socket of a local line is socket line[1:0].

Slice stores
------------

.. list-table::
   :header-rows: 1

   * - Store
     - Organization
     - Macros
   * - tags and node state
     - 128 sets, 4 ways of 30-bit tag and 2-bit state (I 0, S 1, M 2, P 3);
       ways 0 and 1 in the first macro, 2 and 3 in the second, 32 bits a way
     - 2 x fakeram7_128x64
   * - socket holders and LRU
     - per way a 4-bit sharer vector and an owned bit (bits 5w+4:5w), tree
       pseudo-LRU in bits 22:20
     - 1 x fakeram7_128x64
   * - data
     - 512 lines; way w in macros 2w (bits 127:0 of a beat) and 2w+1 (bits
       255:128), row = {set, beat}
     - 8 x fakeram_256x128
   * - partial directory
     - 128 sets, 2 ways, one macro a way: tag 29:0, state 31:30 (I, S, M),
       node vector 47:32, owner 51:48; bit 52 of way 0 is the LRU bit of the set
     - 2 x fakeram7_128x64
   * - writeback buffer data
     - 8 lines, entry e in rows 8e to 8e+7, 64 bits a row
     - 1 x fakeregfile_64x64
   * - pending-request buffer (PRB)
     - PENDING_ENTRIES own misses: line, kind, socket, way
     - flops
   * - writeback buffer entries
     - 8: line, kind, destination, pending packets
     - flops
   * - home and forward table
     - 16 entries: home transactions, queued requests and socket operations
     - flops

State P marks a way that has been given to a pending miss and waits for its
fill. A way is pinned while a packet that reads its data from the array is
queued for an output. A pinned or P way is never chosen as a victim.

Protocol
--------

The slice plays two roles, told apart by the line's home node. For a remote
line it is the node's cache, and the local sockets are its clients. For a local
line it is the home's directory for remote nodes, and the memory socket supplies
and takes the data. Message names and fields are in the interface note.

A line is busy when one of these is open for it:

- P: a PRB entry (own miss waiting for its fill)
- W: a writeback buffer entry of kind evict (waiting for PutAck)
- K: a socket operation in the home and forward table (Inv or Recall sent to
  sockets, waiting for their answers)
- H: a home transaction in the home and forward table
- B: for a local line, a writeback buffer entry that still holds its data (a
  MemWr or a relayed Data not yet sent), so that a later forward to the memory
  socket can never overtake the MemWr that carries the line's newest data

A message that cannot go on stays at the head of its class in the input queue
and is tried again. This is written "waits" below. A message that a state does
not expect is a protocol error: it is dropped, its credit is returned, and the
slice's error output pulses for one cycle.

Cache role, socket requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a remote line L and a request from socket s. sv is the line's sharer vector,
and o is the owning socket when the owned bit is set.

.. list-table::
   :header-rows: 1

   * - Message
     - State of L
     - Action
   * - GetS
     - busy P, W or K
     - waits
   * - GetS
     - S or M, not owned
     - Data to s from the array, sv gets s
   * - GetS
     - M, owned by o, o not s
     - K: Recall to o, then waits
   * - GetS, GetM
     - M, owned by s
     - error
   * - GetS
     - I (miss)
     - take a PRB entry and a way (below), the way gets tag L and state P, GetS
       to home(L)
   * - GetM
     - busy P, W or K
     - waits
   * - GetM
     - M, not owned, sv without s empty
     - Data to s from the array, sv = {s}, owned
   * - GetM
     - M, not owned, other holders
     - K: Inv to sv without s, then waits
   * - GetM
     - M, owned by o, o not s
     - K: Recall to o, then waits
   * - GetM
     - S, sv not empty
     - K: Inv to all of sv, then waits
   * - GetM
     - S, sv empty
     - take a PRB entry, the way keeps its tag and gets state P, GetM to home(L)
   * - GetM
     - I (miss)
     - as GetS, with GetM to home(L)
   * - PutM
     - busy K
     - waits
   * - PutM
     - M, owned by s
     - data into the array, sv = {}, not owned, PutAck to s
   * - PutM
     - any other
     - PutAck to s, data dropped (stale writeback)

A miss picks its way in this order, each time skipping pinned and busy ways:
the lowest way in I, then the way that the pseudo-LRU tree names, the other way
of its pair, then the other pair with that pair's bit first. A hit that sends
Data, the way that a miss takes, and a fill each point the tree away from that
way. The reset walk clears the tree. When the
chosen victim has socket holders, K (Inv to sv, or Recall to the owner) is
opened for the victim and the request waits. A victim in S is dropped silently.
A victim in M takes a writeback buffer entry of kind evict at once, its data is
copied there from the array, and PutM goes to its home from the buffer. When no
PRB entry, no usable way or no needed writeback entry is free, the request
waits. A fill is therefore never refused (design review DR4).

Cache role, socket answers
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Message
     - Condition
     - Action
   * - InvAck from s
     - K for L waits for s
     - s leaves K's vector and sv; K ends when its vector is empty
   * - Data from s
     - K for L is a Recall to s
     - data into the array, sv = {}, not owned, K ends
   * - InvAck, Data
     - otherwise
     - error

Cache role, home forwards and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Forwards come from home(L) on the fabric. r is the requester node in the
forward.

.. list-table::
   :header-rows: 1

   * - Message
     - State of L
     - Action
   * - Inv
     - busy K
     - waits
   * - Inv
     - S, sv not empty
     - K: Inv to sv, then waits
   * - Inv
     - S with sv empty, I, busy P or W
     - InvAck to home; S becomes I
   * - Inv
     - M (not busy)
     - error
   * - FwdGetS
     - W (evict)
     - Data to r and CopyBack to home from the buffer; W still waits for
       PutAck
   * - FwdGetS, FwdGetM
     - busy K
     - waits
   * - FwdGetS, FwdGetM
     - M, owned by o
     - K: Recall to o, then waits
   * - FwdGetS
     - M, not owned
     - Data to r and CopyBack to home from the array, M becomes S, sv kept
   * - FwdGetM
     - W (evict)
     - Data to r from the buffer; W still waits for PutAck
   * - FwdGetM
     - M, not owned, sv not empty
     - K: Inv to sv, then waits
   * - FwdGetM
     - M, not owned, sv empty
     - Data to r from the array, M becomes I
   * - FwdGetS, FwdGetM
     - S, I or busy P
     - error
   * - Data
     - P
     - fill: data into the array, state S (GetS) or M (GetM), sv = {s},
       owned after GetM; Data to s from the array, Done to home; the PRB entry
       ends
   * - PutAck
     - W
     - W ends once its queued packets have left
   * - Data, PutAck
     - otherwise
     - error

Home role
~~~~~~~~~

For a local line L and a request from remote node n. The directory entry of L
has a state (I when absent), a node vector v and an owner. A request for a line
with an open home transaction, with earlier requests queued, or busy B, is
queued in the home and forward table behind them and is replayed in arrival order when the
transaction ends. PutM is the exception: it waits at the head of the request
class, because its data has no place in the table.

.. list-table::
   :header-rows: 1

   * - Message
     - Directory
     - Action
   * - GetS
     - absent, no free way
     - the request is queued, and its replay opens H (evict) for the other
       way's line and is queued again behind it
   * - GetS
     - I, S or absent with a free way
     - take a relay entry of the writeback buffer, H (GetS), FwdGetS to the
       memory socket; its Data is sent on to n from the buffer; v gets n, S
   * - GetS
     - M, owner o not n
     - take a copy entry, H (GetS), FwdGetS to o; o sends Data to n and
       CopyBack to home, whose data goes to the memory socket in MemWr; v =
       {o, n}, S
   * - GetM
     - I, S with v without n empty, or absent with a free way
     - take a relay entry, H (GetM), FwdGetM to the memory socket, its Data
       sent on to n; M, owner n
   * - GetM
     - S with other sharers
     - take a relay entry, H (GetM), Inv to every node of v but n; FwdGetM to
       the memory socket when the last InvAck is in; M, owner n
   * - GetM
     - M, owner o not n
     - H (GetM), FwdGetM to o, which sends Data to n (three hops); owner n
   * - GetS, GetM
     - M, owner n
     - error
   * - PutM
     - H open for L
     - waits
   * - PutM
     - M, owner n
     - take a memory-write entry, MemWr to the memory socket, PutAck to n, the
       entry becomes absent
   * - PutM
     - any other
     - PutAck to n, data dropped (stale)

Home transactions end as follows. Each answer that matches no open transaction
is an error. An answer is matched by line and kind, and a Done or an InvAck by
its sender too. The sender of a Data or CopyBack is not checked, and neither is
whether a message that the home has queued has left the block.

- H (GetS) or H (GetM) ends on Done from the requester, and, where a CopyBack
  is due, once it has arrived. InvAck from a node in the Inv set removes it
  from the set.
- H (evict) of a line in S sends Inv to every node of v and ends with the last
  InvAck. Of a line in M it takes a copy entry and sends FwdGetM with the home
  as requester. The owner's Data goes to the memory socket in MemWr, and the
  entry becomes absent.
- Data from the memory socket goes to the relay entry of the transaction that
  asked for it.

Resources and deadlock
~~~~~~~~~~~~~~~~~~~~~~

Every entry is taken by a request, never by a forward or a response, with one
exception: two of the 16 entries of the home and forward table are kept for
socket operations that forwards open. A forward never waits for a request, and
a response never waits at all except for a free egress slot. Responses free
entries, so a full PRB, home table or writeback buffer stalls only the request
class (design reviews DR1 and DR2). The home never refuses a request.

A new request takes at most one entry of the home and forward table, and only
while four are free. This holds for queued requests, home transactions and the
socket operations that requests open. Two of the three entries left are those
kept for forwards, and the third is for the directory eviction of a replay,
which keeps its own entry and takes one more. Queued requests therefore hold
at most 13 entries, and once the open transactions end a replay can always
open its eviction.

An evict entry of the writeback buffer is freed by a PutAck, which the line's
home sends only when it takes the PutM, itself a request. A dirty victim
therefore takes a writeback entry only while two are free, and at most seven
entries hold evictions. The last entry is left for the home's relay, copy and
memory-write entries, which responses and the memory socket free. Without it,
two nodes that evict lines homed at each other can fill both buffers with
evictions while each home waits for an entry to take the other's PutM.

Requests from the local sockets (remote lines, on ls_in) and requests from the
fabric (local lines, on rf_in) have their own input slots in the slice and their
own slice credits in the top, because shared ones deadlock. Take the same
slice in two nodes A and B, each with every PRB entry held by a miss homed on
the other node. Further socket misses fill the request slots of both slices and
wait at the head for a PRB entry. Neither slice can then take the other's home
request, and neither home serves the misses that would free the PRB entries.
With separate slots a socket request waits only behind socket requests, and a
home request only behind home requests and replays. The home role needs no PRB
entry, so home requests always drain.

Protocol details
~~~~~~~~~~~~~~~~

These rules settle cases that the tables leave open. Each was needed by the
RTL, the testbench or the protocol model.

- A message is two flits exactly when its opcode carries data (PutM, MemWr,
  Data, CopyBack). A flit with an unused opcode is dropped with an error.
- A message on the wrong link is an error: requests for remote lines come only
  from sockets, requests for local lines only from the fabric, and forwards only
  from the fabric and only for remote lines. InvAck that answers a Recall is an
  error, since only Data ends a Recall.
- A PRB entry holds set, way, kind and socket. The line itself is the tag of its
  way, which is in state P until the fill.
- The directory victim is the way that the set's LRU bit names, or the other
  way if that one has an open home transaction. If both have one, the replay
  waits. GetM evicts a directory entry in the same way as GetS. An S entry with
  an empty vector is dropped at once and the request tried again.
- A replayed request that meets an eviction of its own line is queued again
  behind it. After a request has waited, a ready replay goes ahead of new
  requests, so that the table always drains. Ready replays take turns, the
  next being the first ready entry above the last one picked, so that a replay
  which keeps waiting cannot hold back the others.
- An answer counts only once the transaction has asked for it. Memory Data is
  expected after the FwdGetM to the memory socket (after the last InvAck for a
  GetM with other sharers), Done only once the home has taken the memory Data
  that it relays, and one PutAck for each eviction.
- A miss waits while any way of its set has an open socket operation or an array
  write in progress, rather than taking a second victim. An upgrade (GetM on S
  with no holders) waits while its way is pinned.
- Array writes wait while an eviction copy is in progress, and a Data packet that
  reads the array is announced only after the earlier writes to its way.
- A home transaction ends only when nothing more is owed to it: Done from the
  requester, and any CopyBack, memory Data and InvAck.
- A slice keeps at most 15 packets announced and not yet granted in each egress
  queue, which matches the top's counters. An Inv to 15 nodes fills that.
- In an Inv to nodes, req_node is the requester for a GetM and this node for a
  directory eviction. Data on the fabric carries its destination in req_node,
  and CopyBack carries the forward's requester.
- node_id is registered at the slice input, so a write of the node id takes
  effect one cycle later in the slices. It must be written while no traffic is
  open and while this node caches no line and no other node holds one of its
  lines, for example right after the reset walk.

Slice pipeline
--------------

A slice takes one message every other cycle. The input queue has four
queues, each returning a credit for every flit as it leaves:

.. list-table:: Input queues of the slice
   :header-rows: 1

   * - Queue
     - Flits
     - Credit bit
     - Selection source
   * - local requests (request class from ls_in)
     - 4
     - 0
     - 0
   * - forwards (headers only)
     - 2
     - 1
     - 1
   * - responses
     - 3
     - 2
     - 2
   * - remote requests (request class from rf_in)
     - 2
     - 3
     - 4

Replays from the home table are selection source 3. Selection prefers
responses, then forwards, then the requests and replays, skipping a queue whose
head is already in the pipeline. The two request queues take turns when both
have a head, so that either is served while the other waits. A request that has
just waited lets a ready replay go first. A message that waits is retried, and
the next message of its queue behind it, if already in the pipeline, is dropped
and retried with it, so that each queue keeps its order.

A queue whose head has just waited gives the next slot to any other queue with
a head. Such a retry cannot succeed before the egress queue it waits for
drains, and without this rule a forward waiting for a backed-up fabric output
would take every slot and starve the socket requests behind it.

A freed slot pulses its credit in the next cycle. For a message decided without
a wait, the credit loop is eight cycles:

- edge 2, the flit is written into its slot
- edges 3 and 4, lookup address and result, decision in the cycle after edge 4
- edge 5, decided, and the slot is freed in the cycle after
- edge 6, in_credit pulse
- edges 7 and 8, the top's return register and slice credit count
- edge 9, steer register, and edge 10, the next flit in the freed slot

Four local-request slots therefore carry four hits every eight cycles, a
request every other cycle, and one slice alone delivers 1,000 beats per 1,000
cycles (bench_rtl, test=one_slice).

The top sends a data message into a slice only when it holds at least two
credits of the queue and all of them but one, which is three credits for local
requests and two for the other queues. A queue therefore never holds more than
one data message. Each queue keeps the two beats of its data message in one
pair of 256-bit registers, and records that message's data move (array or
writeback buffer, with its target) once, rather than per flit. The class of a
queue's slots, and the link of a request queue's slots, are constants rather
than stored. A simulation assertion in the queue fails if a second data message
arrives while one is held.

Socket requests move data only into the array (a PutM of a remote line) and
fabric requests only into the writeback buffer (a PutM of a local line), while
responses do both. The data array's move engine therefore feeds the array
write data from the local request and response queues, and the writeback buffer
from the remote request and response queues, each through a two-way select.
Assertions in the data array check both rules.

.. list-table:: An uncontended hit, west port register to east port register
   :header-rows: 1

   * - Edge
     - Register
     - Level
     - Logic in the cycle before
   * - 0
     - west port register
     - top
     - input delay, port buffer
   * - 1
     - steer register
     - top
     - hash, per-slice class credit, arbitration
   * - 2
     - slice input queue
     - slice
     - cross-block wire
   * - 3
     - lookup address (tag, holder and LRU, directory SRAMs)
     - slice
     - queue select, set index
   * - 4
     - lookup result
     - slice
     - SRAM read, 4-way tag compare, directory compare
   * - 5
     - decision, ready pulse
     - slice
     - PRB and writeback match, next state, same-set bypass
   * - 6
     - egress request
     - top
     - cross-block wire
   * - 7
     - grant
     - top
     - per-output arbitration, downstream credit
   * - 8
     - slice grant register
     - slice
     - cross-block wire
   * - 9
     - data SRAM address, beat 0
     - slice
     - way and beat address
   * - 10
     - slice output register
     - slice
     - data SRAM read, way select
   * - 11
     - east port register
     - top
     - cross-block wire, 8-to-1 select

The limit of eleven cycles is met with none to spare.

- The tag, holder and directory macros are single-port without a write mask.
  Reads happen at edge 3 of each message and the decision writes the rows back
  one cycle after edge 5, so the next message has read its rows before they are
  written. The decision therefore compares its set with the next lookup and
  passes the rows it writes into that lookup's result (same-set bypass, design
  review DR3).
- The loop from the PRB and writeback entries through the match and the
  decision back into those entries closes in one cycle, so that a forward that
  meets this slice's own writeback of the same line is resolved at once. It is
  the path that fails first at 0.92 GHz.
- A data message stays in the input queue until its decision, which writes its
  two beats into the array or the writeback buffer. An array write waits one
  cycle when a granted read uses the same way in that cycle.
- The decision puts each packet it makes into one of six egress queues, one
  for each output and class, and pulses that queue's ready bit once for each
  packet. An Inv to several nodes or sockets is one queue entry with a vector,
  sent as one packet per node. A decision that finds no room for its packets
  waits.
- A packet whose data is in the writeback buffer is announced only after its
  line has been read into a 512-bit staging register, because the buffer's read
  port gives 64 bits a cycle. MemWr, PutM and the buffer's responses (Data,
  CopyBack) have a staging register each, so that a packet waiting for its
  credit never holds back a packet of another stream. The read port serves a
  response's load first, then a PutM's, then a MemWr's. A load that loses the
  port keeps the chunks it has read and goes on later.
- The top grants one packet at a time on grant[5:0] (one bit per output and
  class, in the ready encoding, bit 3o + c, with o 0 for ls_out and 1 for
  rf_out, and c the class). The slice sends the packet's first flit three
  cycles after the grant and its second flit, if it has data, in the next
  cycle. A slice is never granted twice in two consecutive cycles.

Top
---

- Both links are registered at the west edge and written into per-class
  ingress buffers of four flits, sized for the link's credit round trip of
  eight cycles at half a flit a cycle. Bit 7, the destination fields (bits
  19:14) and bits 95:66 are read neither by the top nor by a slice, so neither
  the port register nor the buffers store them. A flit is therefore kept in
  315 bits, and a forward in 59 bits.
- The port register is the candidate of every empty buffer, so the steer
  takes the flit from the port register and the three buffer heads in one
  AND-OR.
- The forward and response buffers are in order. A request buffer picks its
  next candidate one cycle ahead, in a register: the oldest entry whose slice
  will hold the credits it needs and that has no older entry for the same
  slice. A request for a slice without credit therefore does not hold back
  requests for other slices, while requests for one slice, and so for one
  line, keep their arrival order. The second flit of a data message is always
  the next candidate after its first.
- Each cycle, each link's arbiter sends at most one flit to one slice,
  preferring responses, then forwards, then requests, and only against that
  slice's credit for the class. The steer keeps four credit counts per slice,
  one for each slice credit bit, so that requests from ls_in and rf_in count
  against separate slots. A data message needs the credits stated under Slice
  pipeline, and its two flits go on consecutive cycles, with no other flit
  reaching that slice between them. A slice never gets flits from both links
  in one cycle.
- The steer register holds one flit for each link and drives that link's bus
  to both slice rows, with a valid for each slice. It keeps the 311 bits that a
  slice reads, which leaves out also the beat bit and line[2:0] (bits 6 and
  28:26), and the slices see the other bits as zero. Driving two trunks from
  one register adds a buffer stage to the steer paths into the slices. Those
  paths have not been timed after placement yet.
- The egress scheduler counts each slice's ready pulses per output and class.
  Every other cycle it grants one packet on each output, to a slice with a
  packet of a class whose downstream credit count is at least two, and never
  the same slice on both outputs. It takes two credits at the grant and returns
  one when the packet turns out to have one flit.
- When both outputs pick the same slice, the slice goes to the output where it
  has two or more packets waiting if it has fewer on the other, and otherwise
  to each output in turn. With turns alone, a slice kept busy on one output
  fell behind on the other, its egress queue filled, and its waiting socket
  requests then took the slots of the ls_in request buffer.
- A slice with no free socket request slot holds up ls_in, and its hits wait
  for room in its ls_out queue. After an ls_out grant, the next ls_out round
  therefore starts at the lowest such slice, for three grants in a row at
  most. The egress scheduler reads the steer's socket-full flags through a
  copy registered in the east strip, one cycle after the steer sets them, so
  that no logic stands on the wire across the die. A slice still gets only
  one grant per grant slot, on one output, because it sends one flit a cycle
  on its single output bus.
- After an rf_out grant, the next rf_out round starts at the lowest slice
  with three or more responses waiting, for three grants in a row at most.
  The slice that ls_out favours is blocked for rf_out in the cycle after each
  of those grants. A slice whose response queue is full takes no forward, and
  its forward at the head of the in-order rf_in forward buffer then holds up
  the forwards for every other slice.
- The 8-to-1 selects take the granted slice's output register into the east
  port register three cycles after the grant.
- The register block keeps the registers of the interface note in the clk
  domain. Its reg_clk side takes the four-phase handshake, and the request, the
  acknowledge and a clk-in-reset flag cross between the domains through
  two-flop synchronizers. Address, direction and data are held stable by the
  handshake while the far side samples them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - clk
     - clk
     - 1.136 ns (0.88 GHz), 1.086 ns after the ECO
     - 10 ns
   * - reg_clk
     - reg_clk
     - 10 ns, asynchronous to clk
     - 10 ns

Uncertainty is 30 ps for setup and 8 ps for hold in every mode. rst_n and
reg_rst_n are asynchronous at the pins. Each is synchronized by two plain flops
in its own domain and then used as a synchronous reset, because no ASAP7 scan
flop has an asynchronous reset. The top registers the synchronized rst_n once
more for each slice, so that every copy sees the same number of stages, and
each slice registers it again at its pin. Its fanout to the slice's 7,464 flops
then has a whole cycle, where the 700 ps input budget left it 436 ps.

After every clk reset each slice writes zero rows into its tag, holder and
directory macros for all 128 sets, one set a cycle, and then returns its initial
credits (four local request, two forward, three response, two remote request).
The top's slice credit counts leave reset at zero, and the top returns its link
credits only when every slice has finished. A clk reset therefore drops every line, and no port accepts
a transfer while the logic behind it is in reset (design review DR7). The
register handshake survives a reset of either side alone (design review DR8),
as the interface note states.

Protocol models
---------------

Two Murphi models (``make model``, Rumur, outside CI) were written from this
plan before the protocol RTL was finished. The message model has one home node
with a one-way directory and a memory socket, two remote nodes with two sockets
each and two lines, and an unordered fabric. It checks single writer or several
readers at both levels, that every readable copy holds the last store, arrival
order at the home, deadlock, and a return to idle. The pipeline model has one
slice with two sets, two ways, two PRB entries, one writeback entry and two
queued-request entries, and checks that every decision sees the newest rows.
Each file lists what it leaves out. The main cuts are at most two open socket
requests, one way, no egress queues or credits, and no data array.

.. list-table:: Findings
   :header-rows: 1

   * - Finding
     - Resolution
   * - A forward to the memory socket can overtake the MemWr of the same line
       (also found by the bench)
     - Busy B: no forward for a local line while a writeback entry holds its
       data, and the memory socket applies one line's messages in link order.
       The model checks a different fix (MemWr in the forward class), so the
       rule that was built is tested by the bench only.
   * - A Recall can reach a socket before the Data that made it the owner
     - Partner rule in the interface note: the socket answers the Recall after
       the Data has arrived and its store is done.
   * - GetM on an absent line with a full directory set had no action
     - GetM evicts as GetS does (Protocol details).
   * - A directory victim could have an open home transaction
     - The victim is the other way then, and the request waits when both are
       open (Protocol details).
   * - The home table can fill with queued requests that each need an eviction
     - A new request leaves one entry for the eviction of a replay (three in
       the RTL, with the two kept for forwards), and a new request that needs
       an eviction is queued and evicts on its replay. The message model
       checks this rule with two entries, where the earlier rule deadlocks.
       With only the oldest ready replay tried, the model still passes at
       that size, so it does not show that the turns are needed.
   * - The same-set bypass applied after the tag compare would let a decision
       use a way from the old row
     - The RTL applies the bypass to the rows before the compare.
   * - A lookup one cycle after a gap could read a macro in the cycle that the
       previous decision writes it
     - The RTL selects no message while a row write is pending.

Every counterexample was replayed in message terms by the bench's runs
(forward_writeback, prb_saturation, registers and random), which pass.

Floorplan
---------

The figures below are derived from the plan's cell estimates and the macro
sizes, and the last two rows give the slice as built (b15s, measured by the
targets check). The flow sizes the core from the synthesized netlist at 53%
and caps its height at the outline goal, which the mended RTL reaches, so the
slice starts above 53%. The other measured figures are in the README and
runs/.

.. list-table:: Slice area
   :header-rows: 1

   * - Item
     - Size (um)
     - Area (um2)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 1,404
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 361
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 234
   * - macros (8 + 5 + 1)
     -
     - 13,276
   * - standard cells (26,000 at about 0.15 um2)
     -
     - 3,900
   * - core at 53% (cells and macros over the core, at floorplan)
     - about 184 x 176
     - 32,400
   * - standard cells as built (39,707 from synthesis, with the floorplan's
       1,536 write-data buffers)
     -
     - 5,457
   * - core as built, its height capped at the outline goal of 34,600 um2
       for the die: 54.8% at the floorplan, a miss against 53%
     - 185.76 x 183.87
     - 34,156

The slice is drawn in its R0 orientation, with the top's centre channel to the
north.

- The eight data macros stand in one row 10 um above the south edge, as four
  facing pairs (MY on the left, R0 on the right) with a 10 um pin channel inside
  each pair. A pair is 2 x 16.72 + 10 = 43.4 um wide, so the row needs 174 um,
  which sets the slice width. Macros are never turned by 90 degrees, because
  their pins are on M4.
- Write data leaves each pin channel south, into a band of write registers
  below the row, and read data and addresses leave north. Each channel then
  carries about half of its 523 nets at each end (design review DR9).
- The five 128x64 macros and the two-port macro form a second row above the
  data row, placed over the backs of the pairs, so that a gap of at least 10 um
  stays open above every pin channel.
- The logic region above holds the input queue at the west, then lookup,
  tables and the protocol engine, and the output register at the east.
- Inputs are on the west edge and outputs on the east edge, on M4 and M2,
  within the 60% of each edge nearest the centre channel.

The top is about 2:1 east-west. Four slice columns of 184 um with three 12 um
channels, a 25 um west strip and a 15 um east strip give about 812 um, and two
slice rows of 176 um with a 12 um centre channel give about 364 um plus the
margins.

- The south row of slices is placed R0 and the north row MX, so that every
  slice turns its pin windows and clock pin toward the centre channel.
- The west strip holds the port registers, ingress buffers, steer registers
  and the register block. The east strip holds the egress scheduler, the
  8-to-1 selects and the port registers. Channels hold repeaters and clock
  buffers only.
- Each ingress trunk runs east on M6 over its own row near the centre channel,
  and drops to M4 in the channel west of each column. The response buses jog to
  the outer half of each row in the next channel. Horizontal M6 use over any
  column stays at or below 70% (design review DR10).
- Link inputs and their credit outputs are on the west edge, link outputs and
  their credit inputs on the east edge (design review DR11), and the register
  port, clock and reset on the north edge.

Clock, power and scan
---------------------

The clk pin is at the middle of the north edge. A designed trunk runs down to
the centre channel and along it as a balanced tree to the eight slice clock
pins and to the west and east strips. The strips' leaf trees take the slice's
own insertion delay as their latency target. After netlist freeze only leaf
clock buffers may be resized.

The slice grid uses M1 and M2 rails and M5 straps, with its supply pins on M5.
The top grid carries power on M8 and M9 and reaches the slice pins and the
strips through stacked vias. Power enters at flip-chip bumps above the block,
each modelled as feed points on the M9 straps under its pad. The static IR drop
of 2.5% is shared as 1.0% in the slice and 1.5% in the top, because the drops of
the two levels add. SRAM power for IR is 1.5 mW for each 256x128, 0.6 mW for
each 128x64 and 0.5 mW for the two-port macro, at 0.92 GHz.

Every flop is a scan flop, and every clock gate (ICGx1) takes scan_en on its
test enable. Chains hold at most 400 flops and one clock domain each, and are
stitched by location after global placement. No chain ends on a synchronizer's
first stage. The slice has 20 chains, so it may hold at most 8,000 flops. The
top has 27 clk chains and one reg_clk chain of its own, and passes the 160 slice
chains to its ports. Scan shift runs at 10 ns on both clocks.

Timing
------

The targets are at SS, 0.63 V and 100 C, with hold also at FF.

- Setup uncertainty 30 ps and hold uncertainty 8 ps. Derates of 5%, early and
  late, on cells and nets, and 10% on every macro, because all three macro
  types have only a typical timing view. Every figure that rests on a macro
  is an estimate.
- Local-socket ports: input delay 440 ps, output delay 450 ps. Remote-fabric
  ports: input delay 500 ps, output delay 540 ps. Both count from the mean
  clock arrival at the port registers, with a BUFx4 driver and a 5 fF load.
- The reset pins and the crossings between clk and reg_clk are bounded by one
  clk period (1.136 ns) as a datapath delay, with no hold check.
- The slice's inputs come from top registers over cross-block wires of up to
  750 um, which take about 0.7 ns at SS with repeaters in the channels. The
  slice therefore budgets 700 ps of input delay and 700 ps of output delay at
  its own pins. Flat timing across both levels decides whether that split
  holds.
- The base design uses LVT and RVT cells. SLVT is held back for the ECO, at
  most 32% of a level's cells.

At 0.92 GHz the period is 1.086 ns. The ECO may change at most 4% of a level's
instances and move at most 2%, with the RTL, outline, pins, macros, grid and
clock tree frozen.

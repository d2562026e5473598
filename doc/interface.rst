Irkutsk-RDC interface
=====================

Irkutsk-RDC sits between the four local sockets of a node and the remote fabric
that joins up to 16 nodes. It is seen from outside through two flit links, each
with a receive and a transmit side, a register port, clock and reset pins, and
scan pins. This note gives what is seen at those pins, exactly enough to check
the block from them. The protocol that the messages carry is in the plan
(section "Protocol"), and the rules that a checker needs are repeated here only
where they concern the pins.

Top-level ports
---------------

All link and register-port outputs leave a flop directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     - north
     - clk
     - core clock, 1.136 ns (1.086 ns after the ECO)
   * - rst_n
     - in
     - 1
     - north
     - async
     - core reset, active low
   * - ls_in_valid, ls_in_flit
     - in
     - 1, 352
     - west
     - clk
     - local-socket receive, one flit per cycle when valid
   * - ls_in_credit
     - out
     - 3
     - west
     - clk
     - one-cycle pulse per freed ingress flit slot, per class
   * - rf_in_valid, rf_in_flit
     - in
     - 1, 352
     - west
     - clk
     - remote-fabric receive
   * - rf_in_credit
     - out
     - 3
     - west
     - clk
     - as ls_in_credit
   * - ls_out_valid, ls_out_flit
     - out
     - 1, 352
     - east
     - clk
     - local-socket transmit
   * - ls_out_credit
     - in
     - 3
     - east
     - clk
     - one-cycle pulse per flit slot freed by the socket side, per class
   * - rf_out_valid, rf_out_flit
     - out
     - 1, 352
     - east
     - clk
     - remote-fabric transmit
   * - rf_out_credit
     - in
     - 3
     - east
     - clk
     - as ls_out_credit
   * - reg_clk
     - in
     - 1
     - north
     - reg_clk
     - register port clock, 10 ns, asynchronous to clk
   * - reg_rst_n
     - in
     - 1
     - north
     - async
     - register port reset, active low
   * - reg_req, reg_write
     - in
     - 1, 1
     - north
     - reg_clk
     - four-phase request and its direction
   * - reg_addr, reg_wdata
     - in
     - 12, 32
     - north
     - reg_clk
     - byte address (word aligned) and write data
   * - reg_ack, reg_error
     - out
     - 1, 1
     - north
     - reg_clk
     - acknowledge and its error flag
   * - reg_rdata
     - out
     - 32
     - north
     - reg_clk
     - read data, valid while reg_ack is high
   * - scan_en
     - in
     - 1
     - north
     - both
     - scan shift enable, 0 in mode func
   * - scan_in, scan_out
     - in, out
     - 188, 188
     - north, south
     - both
     - scan chains (chains 0 to 159 are the slices' own, 20 * k + j for
       chain j of u_slice k, chains 160 to 186 are the top's clk chains,
       chain 187 is the top's reg_clk chain)

Credit bits and class fields use one encoding at every port: bit 0 is the
request class, bit 1 the forward class and bit 2 the response class. Inside the
block each slice returns a fourth credit bit (bit 3) for requests that came on
rf_in, so that socket requests and remote requests never take each other's
slots. This is not seen at the pins.

Link transfers
--------------

A link side moves at most one flit per clock cycle. The sender may drive
``*_valid`` only while it holds a credit for the flit's class, and every flit
uses one credit. The receiver returns one credit per flit with a one-cycle pulse
on the class's credit bit when the flit has left its buffer. Several classes can
return a credit in the same cycle.

- Receive side (ls_in, rf_in): the block holds 4 flit slots per class and per
  link. It returns its initial credits, four pulses per class, only after reset
  has ended and every slice has finished its reset walk (see "Resets"). A flit
  sent without a credit is lost and is reported in the ERROR register
  (bit 8 for ls_in, bit 9 for rf_in). A flit of class 3 holds no credit and
  counts as a flit without credit (bit 8 or 9). No credit is returned for it.
- Transmit side (ls_out, rf_out): the block's credit counts leave reset at zero.
  The link partner must return its initial credits after rst_n is released. The
  block sends a flit only against a credit of its class, and counts at most
  15 credits per class. The partner must return at least two credits in each
  class, because the block sends a packet only while it holds two.
- A message with data (PutM, MemWr, Data, CopyBack) is two flits. The block
  sends both flits of a message on consecutive cycles, and the partner must do
  the same. Both flits carry the same header, with the beat bit set in the
  second.
- The partner's part of the credit loop must be at most 7 cycles, from the
  clock edge that drives the credit pulse to the edge at which the port
  register takes the flit that uses it. The receive side then runs at half a
  flit per cycle in each class, which is what the stated throughput needs.

Flit format
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - opcode
     - message (table below)
   * - 5:4
     - class
     - 0 request, 1 forward, 2 response
   * - 6
     - beat
     - 0 in the first flit, 1 in the second flit of a data message
   * - 7
     - reserved
     - sent as 0, ignored
   * - 11:8
     - src_node
     - sending node
   * - 13:12
     - src_socket
     - sending socket, on the local-socket link only
   * - 17:14
     - dst_node
     - receiving node
   * - 19:18
     - dst_socket
     - receiving socket, on the local-socket link only
   * - 23:20
     - req_node
     - requester to which data goes (forwards), copied in responses, free in
       Inv and Recall to a socket and in messages that answer no forward,
       apart from Data on the fabric
   * - 25:24
     - req_socket
     - requester socket, on the local-socket link only, free where req_node
       is free
   * - 65:26
     - line
     - line address, physical address bits 45:6
   * - 95:66
     - reserved
     - sent as 0, ignored
   * - 351:96
     - data
     - half of a 64-byte line, the lower half in beat 0

Socket fields are 0 on the remote fabric. On the local-socket link src_node and
dst_node carry this node's id. The home node of a line is line[39:36]
(physical address bits 45:42), and a line is local when that equals the node id
in the CONTROL register.

.. list-table:: Messages
   :header-rows: 1

   * - Opcode
     - Name
     - Class
     - Data
     - Used on
   * - 1
     - GetS
     - request
     - no
     - ls_in (remote line), rf_in (local line), rf_out
   * - 2
     - GetM
     - request
     - no
     - ls_in, rf_in, rf_out
   * - 3
     - PutM
     - request
     - yes
     - ls_in, rf_in, rf_out
   * - 4
     - MemWr
     - request
     - yes
     - ls_out (local line to its memory socket)
   * - 5
     - Inv
     - forward
     - no
     - rf_in, rf_out, ls_out
   * - 6
     - FwdGetS
     - forward
     - no
     - rf_in, rf_out, ls_out (local line)
   * - 7
     - FwdGetM
     - forward
     - no
     - rf_in, rf_out, ls_out (local line)
   * - 8
     - Recall
     - forward
     - no
     - ls_out (remote line held by a socket in M)
   * - 9
     - Data
     - response
     - yes
     - all four
   * - 10
     - CopyBack
     - response
     - yes
     - rf_in, rf_out
   * - 11
     - InvAck
     - response
     - no
     - ls_in, rf_in, rf_out
   * - 12
     - PutAck
     - response
     - no
     - rf_in, rf_out, ls_out
   * - 13
     - Done
     - response
     - no
     - rf_in, rf_out

A flit of class 0 to 2 whose class does not match its opcode, an unused opcode, or a
message that the line's state does not expect, is a protocol error. The slice
that holds the line drops the message, returns its credit and sets its bit in
the ERROR register. The full action table is in the plan.

What each side must do
----------------------

The local sockets and the remote nodes are the block's partners, and a checker
that stands in for them must behave as follows.

- A socket requests only remote lines (GetS, GetM) and writes back a line that
  it holds in M with PutM. It answers Inv with InvAck (also when it no longer
  holds the line), and Recall with Data to the block, after which it holds the
  line in I. A socket that has sent PutM and then receives Recall answers with
  Data and treats the later PutAck as the end of its writeback. A Recall that
  arrives before the Data of the socket's own GetM is answered once that Data
  has arrived and the socket's store is done.
- The memory socket of a local line is socket line[1:0]. It answers FwdGetS and
  FwdGetM from the block with Data to the block (req_node and req_socket copied),
  and accepts MemWr without an answer. It applies the messages of one line in
  the order they arrive on the link, so a forward that arrives after a MemWr
  reads the MemWr's data. The block sends no forward for a line while a MemWr
  of that line is still waiting to leave.
- A remote node's own directory cache follows the same protocol as this block:
  it sends Done to the home after each Data that answers its GetS or GetM,
  answers Inv with InvAck, answers FwdGetS with Data to the requester and
  CopyBack to the home, and answers FwdGetM with Data to the requester.
- A socket can receive an Inv before the Data that made it a sharer, because the
  two travel in different classes. It must acknowledge the Inv at once and use
  the later Data for the one access that asked for it.

Ordering and conflicts
----------------------

Requests and forwards can meet on one line or on one resource. The outcome, or
the statement that the order is free, is:

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Two socket requests for one line
     - served in the order the ls_in link delivered them
   * - Two remote requests for one local line
     - served in the order the rf_in link delivered them; the later one waits in
       the home table and is never refused
   * - A socket request and a home forward for one line
     - order free; each sees the state that the other left
   * - A socket PutM and a Recall of the same line
     - the socket's Data answers the Recall, and the PutM then gets PutAck and
       its data is dropped
   * - This node's PutM (eviction) and a home forward of the line
     - the forward is served from the writeback buffer, and the PutAck still
       ends the eviction
   * - A remote PutM and a forward that home sent to that owner
     - home answers the stale PutM with PutAck and drops its data
   * - Two messages of different classes at one slice
     - order free
   * - Two packets for one output and class from one slice
     - sent in the order the slice made them
   * - Pending-request buffer, home table or writeback buffer full
     - requests that need an entry wait in the request class, and forwards and
       responses still move. Socket requests waiting for a PRB entry never hold
       back requests from the fabric, which the home serves without one
   * - Two accesses to one set in consecutive slots
     - the second sees the first one's result

Register port
-------------

A transfer is a four-phase handshake in the reg_clk domain. The master raises
reg_req with reg_write, reg_addr and reg_wdata stable, and holds them until it
sees reg_ack high. The block raises reg_ack with reg_rdata and reg_error valid,
the master drops reg_req, and the block drops reg_ack. A new transfer may start
once reg_ack is low. A transfer takes about 12 reg_clk cycles at a 10 ns
reg_clk and a 1.136 ns clk.

.. list-table:: Registers (32 bits, in the clk domain)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52444331
     - block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [3:0] node id of this node, other bits read 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] reset walk ended in every slice, [1] any ERROR bit set
   * - 0x00C
     - ERROR
     - RW1C
     - 0
     - [7:0] protocol error seen by slice k, [8] flit without credit on ls_in,
       [9] on rf_in; writing 1 clears a bit
   * - 0x100 + 8k
     - SLICE_IN_k
     - RO
     - 0
     - flits steered into slice k, wraps at 2^32
   * - 0x104 + 8k
     - SLICE_OUT_k
     - RO
     - 0
     - flits sent by slice k, wraps at 2^32

A read or write of any other address, a write to a read-only register, and a
transfer that meets a clk-side reset end with reg_error high and reg_rdata 0,
and change nothing. An error that arrives after the clearing write to ERROR is
acknowledged stays set. One that arrives during that transfer may be kept or
cleared.

SLICE_IN_k counts in the cycle that the flit passes the steer register.
SLICE_OUT_k counts one cycle later than the flit passes the east port register,
that is in the cycle after the flit is on ls_out or rf_out, because the sent
flag is registered once more beside the counters.

Resets
------

- At power-up both rst_n and reg_rst_n must be applied. Later, each may be
  applied alone.
- rst_n alone resets the whole clk domain: links, slices and registers. Every
  line and directory entry is dropped, and the link partners must reset their
  own state for this node at the same time. Each slice walks its 128 sets for
  about 130 cycles and then returns its credits, and after that the block
  returns its link credits. No ls_in or rf_in flit can be sent before then,
  because no credit is held. The reg_clk side ends an open transfer, and any
  transfer started while the clk side is in reset, with reg_error. A transfer
  started in the first three reg_clk cycles after rst_n rises may still end
  with reg_error. The register port works during the walk, and STATUS[0] reads
  0 until it ends.
- reg_rst_n alone resets the reg_clk side of the register port. reg_ack,
  reg_error and reg_rdata go low, the clk side keeps working, and a transfer
  that was open is lost; its write may or may not have taken effect. The clk
  side acts only on a new rise of the request after it has seen the request low.
- The links do not need reg_clk. With reg_clk stopped the node id stays 0.
- A transfer may start in the first reg_clk cycle after reg_rst_n is released,
  and a link flit may be sent in the first cycle after its credit arrives.
- rst_n must be held low for at least four clk cycles and reg_rst_n for at least
  four reg_clk cycles, so that the two-flop synchronizers see them.

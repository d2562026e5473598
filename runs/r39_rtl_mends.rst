RTL mends after the freeze and the first layout of the mended slice
====================================================================

Five faults of the frozen RTL, each reported with an input that shows it,
were mended together so that the design is laid out once more: three hangs
(a home table that fills with queued requests, and two deadlocks between two
nodes of this design on the writeback buffer and on the egress staging
register), a memory Data that no forward asked for being relayed, and an
ls_out shortfall when socket hits fall on the slices by address. This record
covers the mends and their tests, the scan chain count that the larger
egress needs, and the slice's first layout on the mended RTL on a new
machine (b13n), beside the earlier RTL rebuilt there (b13s).

Tests first
-----------

Each fault got a test in the bench, written from the specification before
the mends, and each was run on 831de5d's RTL::

   BENCH FAIL workload: window 0 moved 996 flits on ls_out and 1000 on rf_out in 1000 cycles, below 999
   BENCH FAIL cycle 2504: unsolicited memory Data: node 14 was sent Data for line 5000047e8d
              before node 10's InvAck, when the only memory Data was one that no forward asked for
   BENCH FAIL review case 6: writeback across two nodes: 0 of 8 PutM from node 2 got PutAck and
              0 MemWr left in 1000 cycles, while the 8 evictions of slice 4 to that node waited
   BENCH FAIL review case 7: staged PutM: FwdGetS of line 10001fbad3 not answered from the
              writeback buffer in 100 cycles (Data 0, CopyBack 0) while the PutM waited for an
              rf_out request credit
   BENCH FAIL review case 8: staged MemWr: memory Data of line 500022ad48 not relayed to node 6
              in 100 cycles while the MemWr waited for an ls_out request credit
   BENCH FAIL review case 9: home table fill: no request of 14 nodes for three lines of one
              directory set of slice 4 served in 1000 cycles (14 requests open)
   BENCH FAIL review case 10: MemWr beside a staged PutM: MemWr did not reach memory in 100
              cycles after node 2's PutM, while the PutM waited for an rf_out request credit
   protocol_errors, second PutAck: ERROR reads 00000000, expected 00000008
   protocol_errors, Done before the memory Data: ERROR reads 00000000, expected 00000040

The workload now spreads its socket hits over the slices by the address hash
(128 lines, 16 a slice, at random) and checks every window of 1,000 cycles.
Its seed is one on which 831de5d falls short; four of six seeds did.

The mends
---------

- Home table: a new request takes at most one entry and only while four are
  free, whether it is queued, queued behind a busy line, a home transaction
  or a socket operation; a request that needs a directory eviction is queued,
  and its replay evicts. Ready replays take turns from the last one picked.
  The message model checks the rule with two entries, where the old rule
  deadlocks (finding REPLAY_EVICTION_MARGIN); ``make model model-findings``
  gave "No error found" for both models (787,951 states of the protocol model
  in 69 s) and a trace for each of the seven findings, in 10 minutes.
- Writeback buffer: a dirty victim takes an entry only while two are free, so
  at most seven entries hold evictions and the last stays for the home's
  relay, copy and memory-write entries. writeback_full, writeback_sweep and
  review case 6 now expect seven.
- Egress: one 512-bit staging register for each stream that reads the
  writeback buffer (responses, MemWr, PutM), with its own count of announced
  packets. An announced packet may be granted at any later cycle, so it
  cannot give its register back; one register for the two requests left a
  MemWr behind a PutM that waits for another node (review case 10).
- Home answers: memory Data counts only after the FwdGetM to the memory
  socket, a Done only once the home has taken the memory Data it relays, and
  one PutAck for each eviction.
- Top: each link's request buffer picks, a cycle ahead, the oldest request
  whose slice will hold the credits it needs and that has no older request of
  its own slice; ls_out starts its round at a slice whose socket request
  slots are all taken, for at most three grants in a row.

A Done that arrives while the relayed Data still waits in the block is still
accepted. That test stays in the testbench as a known miss
(``make known-misses``), outside the bench's twelve runs.

Scan chains and size
--------------------

The three registers take the slice from 6,387 to 7,463 flops (b13n's scan
stage), over the 6,400 that 16 chains of at most 400 hold. The slice now has
20 chains (373 flops each on b13n) and the top 188 scan ports. Synthesis:

.. list-table::
   :header-rows: 1

   * - Level
     - 831de5d
     - Mended
     - Run
   * - rdc_slice cells after synthesis
     - 37,347
     - 40,372
     - b13s, b13n
   * - rdc_slice instances placed
     - \-
     - 49,169
     - b13n
   * - rdc_top own cells
     - 30,715
     - 31,967
     - ci-s13b

The memory socket compare in the home's Data match
--------------------------------------------------

The first placement of the mended slice (b13n on 7b88c66) read -342.5 ps::

   Startpoint: slice_id[1] (input port clocked by clk)
   Endpoint: u_home_table.entries[892]$_DFFE_PP_
   700.00  700.00 ^ input external delay
   ... XNOR2x2, XOR2x2, INVx2, AND4x2 ... (27 cells)
   -342.55   slack (VIOLATED)

The engine's mend had also required memory Data to come from the line's own
memory socket, a compare of slice_id (700 ps of port budget) with the flit's
socket in the decide stage. The sender of a Data is not part of the rule, so
the compare was dropped (68cfc20) and the run started again.

b13n: the mended slice to its global route
------------------------------------------

``make groute-slice THREADS=12`` on 68cfc20, from an empty build folder, in
38.5 minutes beside other runs, against the same flow on 831de5d's RTL
(b13s, ``make place-slice THREADS=3`` and ``make groute-slice THREADS=4``):

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - b13s (831de5d)
     - b13n (68cfc20)
   * - placement setup WNS, TNS
     - -17.8 ps, -0.38 ns
     - -61.7 ps, -14.8 ns
   * - utilization after placement
     - 56%
     - 56%
   * - after the tree
     - -90.5 ps
     - -152.3 ps
   * - after the tree stage's repair
     - +1.0 ps, hold -13.6 ps (FF -21.2)
     - -69.0 ps (TNS -4.8 ns), hold +12.0 ps (FF -14.2)
   * - global route overflow
     - 0
     - 0
   * - global route setup WNS, TNS
     - -1.5 ps, -1.7 ps
     - -27.2 ps, -0.64 ns
   * - global route hold, SS and FF
     - +7.9 ps, -14.0 ps
     - -2.5 ps, -11.9 ps

b13s repeats the figures of b11s and build-slice8/s3 (-1.5 ps on the global
route) on this machine. On b13n the worst paths on the global route are
the data array's move class into u_data6 (-27.2 ps) and rst_n into the
egress's wb_data_ready (-25.9 ps), whose 700 ps input budget leaves 436 ps
for a reset tree that now reaches 1,076 more flops.

``make route-slice THREADS=10`` on that global route, beside the top's run
below, ended clean in 64.5 minutes (reports/droute.txt: 0 violations, 0
antenna violations after the global and the detailed route). The router's
markers after iterations 0 to 20::

   b13n:  20728  4096  3441  171  21  7  7  2  2  2  2  1  1  1  1  1  1  1  1  1  0
   b11s:  22106  6055  5581  631  231  48  8  7  7  0     (831de5d's RTL, r37)

``make eco-slice THREADS=12`` (post-route repair and the full route from its
guides) started on it at 20:28. A ``make check-floorplan-top THREADS=2`` in
the same folder at 20:30 started a second eco stage, because the top's
placement depends on the slice's final views, and its time-out stopped it at
20:45 while both wrote the same files. The first stage was stopped as well,
its outputs deleted, and ``make eco-slice THREADS=12`` started again at
20:53. check-floorplan-top was not run on the mended top.

The restarted stage's repair (reports/eco_before.txt, eco.txt), by its own
extraction of the routed slice::

   before SS: setup WNS -63.0 ps, TNS -5270.5 ps, hold WNS 4.4 ps
   before FF: setup WNS 84.9 ps, TNS 0.0 ps, hold WNS -6.9 ps
   before SS: 33 pins over max slew; before FF: 41
   hold buffers: 487
   buffers for loads still over max slew: 288 on 227 nets
   load groups that the resizer refused and odb buffered: 106
   after repair, changed nets estimated SS: setup WNS -15.6 ps, TNS -119.3 ps, hold WNS 12.8 ps
   after repair, changed nets estimated FF: setup WNS 89.7 ps, TNS 0.0 ps, hold WNS 6.0 ps
   cells added 799 (1.45%), resized 60 (0.11%), swapped 872 (1.58%), moved 36 (0.07%)
   repair 4.8 minutes

So the repair does not reach setup on its own estimate (-15.6 ps), where on
831de5d's RTL it reached +36.7 ps from -46.0 ps (b12s, r38).

The full route of all signal nets from the repair's guides ended clean
(reports/eco_route.txt: 50,143 nets in 68.6 minutes, 0 markers, 0 antenna
violations; markers 22685, 4599, 3873, 223, 32, 16, 16, 5, 4, 3, 3, 2, 2 and
1 to 0 after iteration 19), and the stage took 75.8 minutes. Its own
extraction after the route (reports/eco_after.txt)::

   after SS: setup WNS -1061.9 ps, TNS -87646.7 ps, hold WNS 13.8 ps
   after FF: setup WNS -493.5 ps, TNS -13194.7 ps, hold WNS 1.2 ps
   after SS: 223 pins over max slew; after FF: 215
   after: 0 router markers; 932 SLVT cells of 50277 (1.85%)

Every worst path runs through a write bus feed that the repair split with a
buffer made through odb (106 such groups, RSZ-3006 on the feeds' dont-touch
loads), for example::

   write_head_624/Y (BUFx6f)          1046.60
   write_foot_623/Y (BUFx12f)   80.54 1127.15
   eco_split_225/Y (BUFx4)    1202.76 2329.91
   write_mouth3_622/Y (BUFx4f)  50.42 2380.32
   u_data6.u_macro/wd_in[103]         2387.46    slack -1061.87

The foot at x = 15.2 um drives mouths at x = 37.7, 70.6 and 119.2 um and the
new buffer beside the last mouth at x = 168.3 um, and the slew at those
inputs is 1.9 to 2.4 ns (eco_split_130/A 2,401 ps, write_mouth2_621/A
2,205 ps); 85 of the slew report's pins are eco_split inputs. On b12s, with
two such buffers, the feeds kept their earlier global routes. Here 106 feed
nets gained a pin, so the incremental global route drew their guides again,
and the likely cause is that those new guides and wires lie on other layers
or paths than the floorplan's feed routes; the wires themselves were not
read. This is the stage of 5203f1a (slow-load buffers from 240 ps on), whose
trial on 831de5d's RTL (b12s2, r38) never reached this point.

The stage now splits the floorplan's fixed feeds (dont-touch nets) only over
the 320 ps limit itself, and other nets from 240 ps on as before (6cbf585).
b13e holds copies of b13n's stages up to the detailed route with their keys,
and ``make eco-slice THREADS=12`` ran there on 6cbf585. Its repair
(reports/eco.txt)::

   hold buffers: 486
   buffers for loads still over max slew: 186 on 125 nets
   load groups that the resizer refused and odb buffered: 4
   after repair, changed nets estimated SS: setup WNS -15.6 ps, TNS -119.3 ps, hold WNS 12.8 ps
   after repair, changed nets estimated FF: setup WNS 89.7 ps, TNS 0.0 ps, hold WNS 6.0 ps
   cells added 696 (1.26%), resized 60 (0.11%), swapped 910 (1.65%), moved 36 (0.07%)

Its full route had 21,103 and 4,200 markers after iterations 0 and 1 at
22:55, on a machine shared with a CI trial and sign-off's layout checks, and
had not ended when this was written.

The final stage, views and hand-off SDC of b13n's database ran after its
stage (``make final-slice views-slice sdc-slice THREADS=3``), and sign-off's
layout checks alone on it (``signoff run --only grid,routing,ir,antenna,lvs,drc``, slice13_layout), to read the grid, routing and ir
items that the flow changes of r38 were meant to mend; its slack and
electrical items cannot pass on that database and were not run::

   PASS  lvs      7 of 7 items passed
   FAIL  grid     7 of 8 items passed
         fail pending/*: nothing fails under the pending row rdc_slice:grid: remove the row
   FAIL  routing  6 of 7 items passed
         fail pending/*: nothing fails under the pending row rdc_slice:routing: remove the row
   FAIL  ir       2 of 3 items passed
         fail pending/*: nothing fails under the pending row rdc_slice:ir: remove the row
         (static drop 0.85% on VDD and 0.88% on VSS, ideal supplies on the M5 pins)

So the fill and every buffer now sit on the supply nets, no wire lies above
M5, and the drop is within 1.0%; the three pending rows are removed.
drc passes (3 of 3 items, 30.5 minutes), and antenna is not applicable to
asap7 in sign-off.

The placed slice (reports/placed.png):

.. image:: r39_b13n_placed.png
   :width: 480

The mended top
--------------

``make views-slice SLICE_VIEW_STAGE=cts`` and then ``make groute-top
SLICE_VIEW_STAGE=cts THREADS=4`` in b13n, on 68cfc20 (60 minutes), against
b11t on 831de5d's RTL (r33):

.. list-table::
   :header-rows: 1

   * - Figure (SS, func)
     - b11t (831de5d)
     - b13n (68cfc20)
   * - placement setup WNS
     - \-
     - -79.9 ps (TNS -4.0 ns), 85% utilization of the strips' rows
   * - after the tree
     - -226.1 ps, hold +10.1 ps (FF +6.2)
     - -209.0 ps, hold +6.7 ps (FF +6.6)
   * - global route overflow
     - 3
     - 2 (M4 and M6, over a slice near x = 635 um)
   * - global route setup, hold (FF)
     - -241.6 ps, -6.0 ps (-3.3)
     - -286.8 ps, -4.1 ps (-1.1)

The stage fails on its overflow, as b11t's did, so no global route database
was written. The worst path is the same as on 831de5d's RTL, from
u_rf_ingress.u_response.bypass through the ingress decode to the enable of
u_steer.g_link[0]'s clock gate, now 45.2 ps worse; the next is at -159.7 ps.
The request buffers' new candidate registers were meant to leave that path
as it was, and why it lengthened has not been read. The scan stage stitched the
top's own 28 chains (9,038 flops) beside the 188 scan ports.

Mutant survivors
----------------

ci-s13b's mutant run of the top left six survivors. Tests were added for
three of them (e037635), each seen to fail with its mutant applied by hand to
a copy of the RTL and to pass without it; the copies are close to sign-off's
mutants but not identical, and the drawn mutant 3 lies in slice 2 only, where
the hand copy changed every slice:

- 3, the replay candidate's lowest-one pick: review case 11 gives every slice
  two ready replays at once (MemWr held by the ls_out request credit); with
  the mutant a FwdGetS goes out for a line that no node asked for.
- 20, the slice decode of the next flit of ls_in's forward buffer: a sixth
  protocol_errors batch sends ls_in forwards (protocol errors) to slices 0,
  2, 3, 6 and 7; with the mutant ERROR reads 0x33 instead of 0xcd.
- 94, the four-entry margin for a request to a busy line: review case 12
  leaves three entries free and sends such a request with a PutM behind it;
  with the mutant the PutM is answered at cycle 1049.

ci-s13c, the whole CI on a fresh clone of b384ebf with these tests, catches
20 but not 3 or 94 as drawn (28 of 30 and 17 of 20): the tests reach slices
other than those of the drawn mutants (slice 2 for 3, slice 0 for 94), so
they stay survivors that want a test in their own slice. Review case 12
was then moved to slice 0 (0f17e0e), and ci-s13d on 48dc4e3 catches 94
(28 of 30 and 18 of 20, passed in 38 minutes). Case 11 catches mutant 3 in
slice 2 only when the whole pick is broken; the drawn single bit needs three
or more ready replays in slice 2 at spread indices, and two is the most that
held MemWrs give a slice (its ls_out request queue holds two).

The other three have no test. 21 inverts the clock of one 64-bit chunk of
the MemWr staging register: the buffer's read data changes only on rising
edges and the register's packet is announced only after its last chunk has
loaded, so no output changes in a zero-delay simulation. 99 is the survivor
argued in r08 (the directory way of an ending eviction equals the lookup's
way). 100 holds replays off while any message is in the decide stages; they
go at the next gap, and no case was found in which an output shows it.

CI
--

ci-s13a is ``bash .ci/run`` on a fresh clone of 767b507 (issue 23's
documents and the one RC model) with an empty HOME, which passed in 15.5
minutes. ci-s13b is the same on e4f9be7, the mended RTL with its tests,
which passed in 22 minutes: bench 16 of 16 on rdc_top and 15 of 15 on
rdc_slice, coverage 98.9% of lines and 98.6% of branches, the top's mutants
27 of 30 and 17 of 20 with six survivors (the replay candidate pick, the
next-flit decode of ls_in's forward buffer, a staging register chunk's
clock, the busy-line queueing margin, the directory way of an ending
eviction, and replay_busy). ci-s13c is the same on b384ebf, with the
survivors' tests, which passed in 26 minutes (bench, coverage as before,
mutants 28 of 30 and 17 of 20).

Not done
--------

The post-route repair, the final stage and the whole sign-off run of the
mended slice, and any layout of the mended top beyond its global route.

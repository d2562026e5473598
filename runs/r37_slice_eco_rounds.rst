Post-route repair by Vt swap, sizing and slow-load buffers
=========================================================

The machine was replaced once more, and its build folder with it. The slice
was rebuilt from an empty folder (b11s) on ec73779's flow up to its detailed
route, and the post-route repair was reworked on that route. This record
covers the rebuild, the eco stage's first run in two rounds (b11s) and its
run in one round with the fixes that the first run called for (b11s2).

Rebuild
-------

``make groute-slice THREADS=12`` and ``make route-slice THREADS=12
DROUTE_ITERATIONS=11`` in b11s: synthesis to the tree 57 minutes, the
detailed route 134.7 minutes (shared with the top's run of r33 and a CI
trial), 22.8 GB at the most. The router's markers after each iteration
repeat b10s's and build8's exactly, and the antenna check finds none::

   22106  6055  5581  631  231  48  8  7  7  0
   [INFO ANT-0002] Found 0 net violations.

The eco stage's figures before repair equal b10s's (reports/eco_before.txt)::

   before SS: setup WNS -46.0 ps, TNS -895.1 ps, hold WNS 9.1 ps
   before FF: setup WNS 97.6 ps, TNS 0.0 ps, hold WNS -10.8 ps
   before: 19 hold endpoints and 75 setup endpoints violated
   before SS: 203 pins over max slew, 0 over max capacitance
   before FF: 263 pins over max slew, 0 over max capacitance

The stage as changed
--------------------

Trial 8 (b10s, r35) lost 44 ps of setup after the route on one repair
buffer of the long rst_n net, and kept one new M2 short through four repair
passes. The stage of f136dfd therefore:

- repairs setup by Vt swap and sizing alone (``-sequence
  vt_swap,sizeup,swap``, no buffering, cloning or buffer removal), which keep
  each net's topology, with SLVT open to the repair. The stages before the
  route still hold SLVT back; from the eco stage on every stage reads its LEF
  and Liberty and the GDS merges its layouts (flow/scripts/post_route_cells.tcl).
  The routed database is read ahead of the SLVT LEF, since read_db dropped
  the LEF read before it (ORD-2056) and repair_design then stopped in
  getBufferList;
- runs in two rounds, the second repairing what the first leaves on the
  extraction of its route and routing again the nets of the first round's
  new markers, with the spliced database keeping its guides;
- from the second repair pass of a route on, also routes again the nets
  whose wires come within 1 um of a marker.

b11s: round 1 and the stopped round 2
-------------------------------------

``make eco-slice THREADS=12`` in b11s (f136dfd). Round 1 (reports/eco.txt,
eco_after.txt)::

   hold buffers: 305
   after repair, changed nets estimated SS: setup WNS 20.3 ps, TNS 0.0 ps, hold WNS 16.4 ps
   after repair, changed nets estimated FF: setup WNS 127.6 ps, TNS 0.0 ps, hold WNS 6.0 ps
   cells added 341 (0.68%), resized 4 (0.01%), swapped 127 (0.25%), moved 1 (0.00%)
   nets rerouted: 688
   eco_held: pass 1 leaves 57 markers
   eco_held: pass 2 leaves 2 markers
   eco_held: pass 3 adds 171 nets within 1.0 um of the markers ... leaves 2 markers
   eco_held: pass 4 adds 213 nets within 1.0 um of the markers ... leaves 23 markers
   eco_held: 688 nets routed in 4 batches, 50.2 minutes
   after SS: setup WNS -1.5 ps, TNS -1.5 ps, hold WNS 15.8 ps
   after FF: setup WNS 107.1 ps, TNS 0.0 ps, hold WNS 2.9 ps
   after SS: 66 pins over max slew; after FF: 143
   after: 131 SLVT cells of 45328 (0.29%)

So the Vt swaps took setup from -46.0 to -1.5 ps with no buffer on a long
wire (the worst path still starts at rst_n, now into capture), and lost
21.8 ps from the estimate to the extraction; hold met at both corners. The
two markers that outlived passes 2 and 3 (an M4 short between _25003_ and
net3241 at (81.25, 149.04) um, and an M3 short between net2463 and VDD at
(76.59, 142.81) um) were not cleared by the neighbour passes, whose six
iterations went from 1,448 markers to 23 without settling.

The slew left over is not spread: 134 of the 143 pins at FF are scan enable
pins, on ten nets of up to 77 loads. On net6723 the driver, a BUFx24, has an
output slew of 20 to 56 ps and its far loads 296 to 380 ps on their
extracted wires. repair_design judges a net by its Steiner estimate and
inserted one buffer on 27 nets in round 2, so it does not see these.

Round 2 repaired 40 hold endpoints and 27 slew nets on round 1's
extraction, and then stopped openroad in ``global_route -end_incremental``
with an assertion in removeWireUsage (logs/eco.log), as the 0.92 GHz ECO's
buffer round did on a spliced database (r34). The stage failed there, so
b11s has no eco database.

b11s2: one round with buffers for slow loads
--------------------------------------------

The stage was changed on what b11s showed (2c9d97a and 0a0900c): one round by default (ECO_ROUNDS=1), a setup margin of 40 ps for the
21.8 ps that b11s lost from estimate to extraction, twelve router
iterations for the passes that also route the markers' neighbours, and,
after repair_design, a BUFx4 at the centre of each group of at most 16
loads of a net that are still over max slew, so that the far scan enable
loads get a driver of their own. b11s2 holds a copy of b11s's stages up to
the detailed route with their keys, and ``make eco-slice THREADS=12`` ran
there. The repair (reports/eco.txt)::

   hold buffers: 318
   buffers for loads still over max slew: 13 on 9 nets
   load groups that the resizer refused: 2
     refused data_write_data[293] (1 loads): RSZ-3017
     refused data_write_data[186] (1 loads): RSZ-3017
   after repair, changed nets estimated SS: setup WNS 36.7 ps, TNS 0.0 ps, hold WNS 16.4 ps
   after repair, changed nets estimated FF: setup WNS 136.3 ps, TNS 0.0 ps, hold WNS 6.0 ps
   cells added 367 (0.73%), resized 16 (0.03%), swapped 523 (1.04%), moved 7 (0.01%)
   nets rerouted: 778

Its route left 73 markers after the batch and 14 after the first repair
pass. The second repair pass added the 708 nets within 1 um of those
markers and routed 722 nets in twelve iterations, reading 4,314, 1,286,
1,122, 117, 53, 43, 43, 26 and 26 markers and ending at 25: 12
Lef58EolKeepOut, 5 shorts and 4 spacing markers on M2, 3 on M3 and 1 on M5,
all in the logic band between y = 108.9 and 148.9 um (b11s's stubborn
markers lay there too). The third repair pass then took 983 nets within
1 um of those 25 markers, 1,006 in all. The passes were not converging, so
the run was stopped there, without a database. The two refused groups are loads of input
port nets of the write data bus, whose first buffer the floorplan places;
the resizer does not insert ahead of them, so those two pins keep their
slew.

Not done
--------

- No eco database of either run has been read by sign-off, and no slice
  database with the post-route repair passes slack or electrical.
- The second round's stop in ``global_route -end_incremental`` on a spliced
  database was not traced to its cause; the stage runs one round instead.
- The neighbour passes do not settle: on b11s2 they ripped up 708 nets for
  14 markers and left 25, then 983 for those 25, and the run was stopped.
  The markers stand in one part of the logic band. Counted from b11s2's
  DEF before its route, the box that holds them (x 63 to 146 um, y 108 to
  149 um) is 10.0% of the core and holds 13,212 of the 50,832 cells (26%)
  and 70 of the 367 cells that the repair added (19%): the new cells go
  where the logic is densest, but not more so than the cells already there.
  Spreading them (placement padding on new cells) has not been tried.
- The write data bus's two input port nets whose load the resizer refused
  have no fix yet.

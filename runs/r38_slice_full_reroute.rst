Post-route repair with a full route from the repair's guides
=============================================================

The held route of the touched nets left new router markers in the logic band
on b11s and b11s2 and did not settle (r37). This record covers the eco stage
changed to route the whole repaired slice again from the guides of its
incremental global route (b12s), the whole sign-off run of its database
(slice12), and a second trial with more slow-load buffers (b12s2).

The stage as changed (68e8400)
------------------------------

- ``ECO_ROUTE_MODE=full``, the default: after the repair session has written
  its DEF and the guides of ``global_route -end_incremental``,
  flow/scripts/eco_full_route.tcl reads them, destroys the wires of every
  signal net and routes the block with the detailed route stage's iteration
  limit. Untouched nets keep their global routes, so their wires follow the
  same guides as before. ``ECO_ROUTE_MODE=held`` keeps the held route.
- A load group that insert_buffer refuses (RSZ-3017 on the write bus mouths
  write_mouth3_226/A and write_mouth3_1120/A, whose foot buffer drives four
  mouths across the data row) gets its BUFx4 through odb: a new cell and net,
  the loads moved onto it, with the dont-touch marks of the feed lifted for
  the edit and set again after it. The resizer still refused with the marks
  lifted, so the odb path is what buffers them.

b12s: one round with the full route
-----------------------------------

b12s holds a copy of b11s2's stages up to the detailed route with their
keys (b11s's route, r37); ``make eco-slice THREADS=12`` ran there on
68e8400. The repair (reports/eco.txt) is b11s2's with the two refused groups
buffered::

   hold buffers: 318
   buffers for loads still over max slew: 15 on 9 nets
   load groups that the resizer refused and odb buffered: 2
   after repair, changed nets estimated SS: setup WNS 36.7 ps, TNS 0.0 ps, hold WNS 16.4 ps
   after repair, changed nets estimated FF: setup WNS 136.3 ps, TNS 0.0 ps, hold WNS 6.0 ps
   cells added 369 (0.73%), resized 18 (0.04%), swapped 526 (1.04%), moved 9 (0.02%)
   nets rerouted: 788
   repair 5.7 minutes

The full route (reports/eco_route.txt, eco_route_route_1.log), against the
slice's own route of b11s (r37)::

   b12s eco:  21047  4593  3917  161  9  0
   b11s:      22106  6055  5581  631  231  48  8  7  7  0
   eco full route: 46239 nets routed again from their guides in 104.6 minutes,
   1 attempts, 0 markers, 0 antenna violations

So the repaired block routed clean in six iterations, four fewer than the
route before the repair. The stage's own extraction after the route
(reports/eco_after.txt)::

   after SS: setup WNS 21.2 ps, TNS 0.0 ps, hold WNS 16.3 ps
   after FF: setup WNS 116.4 ps, TNS 0.0 ps, hold WNS 3.6 ps
   after: 0 hold endpoints and 0 setup endpoints violated
   after SS: 27 pins over max slew, 0 over max capacitance
   after FF: 60 pins over max slew, 0 over max capacitance
   after: 0 router markers
   after: 543 SLVT cells of 45356 (1.20%)
   eco_markers: no new marker

The new route lost 15.5 ps of setup against the repair's estimate (36.7 to
21.2 ps), within the 40 ps margin. 58 of the 60 slew pins at FF are scan
enable pins of u_home_table's entries, and the other two are the inputs of
repair buffers on the same tree (wire6746/A, 373 ps, and load_slew6745/A).
Before the full route these nets were under the limit; the route drew them
again and their far loads came out over it.

slice12: sign-off of b12s
-------------------------

``make final-slice views-slice sdc-slice THREADS=5`` (8 minutes; the final
stage's own temperature-scaled extraction reads -48.5 ps of setup at SS on
u_data_array.move_class[0] into u_data7.u_macro, as it read 46.9 ps more
pessimistic than sign-off on build8, r32), then ``signoff run
signoff/rdc_slice.toml -j 5 --record --out build/signoff/slice12`` on
68e8400::

   PASS  lock, size, structure, design, equiv, lvs, placement, crossings,
         parasitics, corners, coverage, power, bench, macros, exceptions,
         clocks, constrained, sdc, gatesim (24 of 24), drc, rtl, mutants, goals
   FAIL  grid         6 of 7 items passed
         fail pins: 815774 supply pins are on no net of their kind: eco_split_5/VDD,
         eco_split_5/VSS, eco_split_8/VDD, eco_split_8/VSS, FILLER_0_2/VDD and 815769 more
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 27 pins over; worst wire6746/A 0.3522 ns (at most 0.32)
         fail slew/func/TT: 27 pins over; fail slew/func/FF: 60 pins over, worst
         wire6746/A 0.3733 ns (and the same in shift)
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row rdc_slice:slack: remove the row
   FAIL  routing      5 of 6 items passed
         fail top_layer: 1853 nets above M5: _00057_ on M6 at 91.836 141.840 um, ...
   ERROR ir           the current of eco_split_5, eco_split_8 cannot be counted,
         since their supply pins are on no supply net
   SIGNOFF FAIL rdc_slice (not signed off): 23 passed; failed: grid, routing, ir,
         slack; open: electrical

The slack items (report.json of slice12)::

   setup/func/SS   +0.020594 ns  u_data_array.move_class[0] to u_data7.u_macro/wd_in[58]
   setup/func/TT   +0.086301 ns  rst_n to u_input_queue.yielding[4]
   setup/func/FF   +0.11625 ns
   hold/func/SS    +0.01635 ns   u_egress.rf_response_slots[29] to ...slots[194]/SI
   hold/func/TT    +0.009276 ns
   hold/func/FF    +0.00362 ns   u_egress.ls_forward_slots[8] to
                                 u_egress.u_ls_forward.announce_pointer[0]/SI
   (shift: the same hold figures; setup at 10 ns with 8.88 ns or more to spare)

The whole run took about 70 minutes at -j 5 beside b12s2's repair and route.
runs/signoff.csv holds its figures (``--record``): setup +0.020594 ns, hold
+0.00362 ns, power 56.50 mW, wire length 563,763 um, cell area 6,252.39 um2.

Findings:

- **slack passes every item** on this database: setup at SS, TT and FF and hold at every corner,
  in func and shift. The check failed only on its pending row
  rdc_slice:slack, which nothing fails under any more; the row is removed.
- **grid** fails on 815,774 supply pins that are on no net: the fill that the
  final stage places, and two of the repair's buffers (eco_split_5 and
  eco_split_8). The full route reads the database from a DEF, which carries
  no global connection rule, so the final stage's global_connect had no rule
  to apply. The two buffers are the ones made through odb, which were set
  dont-touch before the eco stage's own global_connect, and global_connect
  passes over dont-touch cells. A test session on final.odb read 0 rules,
  and with the grid stage's two rules added global_connect joined all
  458,719 cells (and the same rules added twice to routed.odb stayed at 2).
  The final stage now adds those rules to a database that holds none
  (06459a6 on s12, 197509b on s12b).
- **routing** fails on its top layer: 1,853 nets have wires on M6. The full
  route read its database from a DEF, which carries no routing layer range,
  and the router took the layer above M5; the stage's own check reads the
  router's markers and so did not see it. The top routes its cross-die buses
  on M6 over the slices, so this database cannot serve the top, and its
  slack figures, though every item passes, are on wires that a legal route
  would not have. eco_full_route.tcl and eco_held.tcl now set the range as
  every other stage does, and the full route checks it (5203f1a). The final
  stage now also fails on any regular net with wiring above the level's top
  layer (flow/scripts/def_layers.py on the final DEF, 235482a). Run by hand,
  it fails on b12s's final DEF (``def_layers: FAIL, 1853 of 47179 nets have
  wiring above M5: _00057_ on M6, ...``) and passes b11s's routed DEF
  (``47151 nets, none with wiring above M5``); checks-selftest holds a bad
  case with one M6 segment (tests/cases/def_layers_m6.def).
- **ir** could not count the current of the two unconnected buffers, which
  the grid fix covers.
- **electrical** is open on max slew: 27 pins at SS and TT and 60 at FF in
  both modes, worst wire6746/A at 0.3733 ns at FF.

b12s2: more slow-load buffers
-----------------------------

b12s2 holds another copy of b11s2's stages up to the detailed route. The
stage there differs from b12s's in two ways (559f26d, a853f7c):

- every load whose slew is 240 ps or more at a corner after repair_design,
  on the extracted wires of the route before the repair, gets a slow-load
  buffer (the design's max transition is lowered to 240 ps for that query
  alone), since the full route drew b12s's scan enable nets again and their
  far loads came out over the limit;
- a first try with repair_design's slew margin at 25% instead of 10% stopped
  in repair_design on the write bus (``ODB-1211: Load pin
  'write_head_1128/A' is dont_touch``, then ``RSZ-3006``), so the margin
  stays at 10%.

Its repair (reports/eco.txt)::

   hold buffers: 319
   buffers for loads still over max slew: 267 on 198 nets
   load groups that the resizer refused and odb buffered: 106
     (all on write bus feed nets, data_write_data[...], 2 or 3 mouths each)
   after repair, changed nets estimated SS: setup WNS 36.7 ps, TNS 0.0 ps, hold WNS 16.4 ps
   after repair, changed nets estimated FF: setup WNS 136.3 ps, TNS 0.0 ps, hold WNS 6.0 ps
   cells added 622 (1.23%), resized 18 (0.04%), swapped 565 (1.12%), moved 8 (0.02%)
   nets rerouted: 1226
   repair 5.9 minutes

Its first full route (22,337 markers after iteration 0) ran before the
routing layer fix and was stopped for it; the route was started again on
5203f1a.

The full route on 5203f1a, with M2 to M5 only, against b12s's (which had
M6 open) and the slice's own route of b11s (router markers after each
iteration, reports/eco_route_route_1.log)::

   b12s2:  24002  6647  6018  1012  590  281  209  189  125  96  43  28  ...
   b12s:   21047  4593  3917   161    9    0                 (M6 open)
   b11s:   22106  6055  5581   631  231   48    8    7    7    0

At about nine minutes an iteration from the fourth on, b12s2's route had
96 markers left after its tenth iteration (07:27), 43 after its eleventh
and 28 after its twelfth (08:00), and was still running when this record
was written, so it has no database, no figures after the
route and no sign-off run. It converges more slowly than b11s's route of
the same block before the repair, which had 48 markers after its sixth
iteration where b12s2 had 281; the 253 cells that it adds over b12s, 106
of them at the write bus mouths beside the data macros, are the likely
cause, and where its markers lie has not been read.

Not done
--------

- No slice database with the post-route repair passes sign-off. b12s's
  slack items all pass, but on wires that leave the slice's top layer; the
  fixes for its routing, grid and ir failures have landed and have not been
  read by sign-off on a route made with them.
- Slew: b12s2's buffers from 240 ps on are the stage's answer to b12s's 27
  to 60 scan enable pins; their effect after a route has not been measured.
- The 106 odb buffers on the write bus feed in b12s2 each drive two or
  three mouths of one foot buffer; their timing has been read only on the
  repair's estimate.
- The top and the 0.92 GHz ECO saw no run in this record.

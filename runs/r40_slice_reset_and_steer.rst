Slice reset stage, eco stage slew splits, top steer timing and survivor tests
===============================================================================

This record covers the work on issue 22 after r39: a register for rst_n in
the slice, two changes to the eco stage's handling of slow loads, a first
restructure of the top's steer decision, a bench case and a proof for the
top's mutant survivors, and the mended slice laid out again from an empty
folder (b14s).

Reset stage in the slice
------------------------

b13e is a copy of b13n's stages up to its detailed route, on which the eco
stage of 6cbf585 ran. Before its repair, every path that missed setup started
at rst_n::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_egress.wb_data_ready[7]$_SDFFCE_PP0P_
    700.00 1031.05 v input external delay
   ... nine buffers of the reset tree ...
         -63.02   slack (VIOLATED)

With rst_n taken out of the same database (set_false_path in a scratch
session), the worst path read -15.4 ps, into u_egress.u_ls_forward.slot_vector.
The repair's Vt swaps reached every other path and stopped at -15.6 ps on the
rst_n endpoint, and after b13e's route the slice read -34.4 ps at SS, again
from rst_n. The reset tree only has what the 700 ps input budget leaves (436
ps less setup and uncertainty) to reach 7,463 flops.

The slice now registers rst_n once more at its pin (4653374). A slice leaves
reset one cycle later. The top waits for every slice's first credit, so no
port sees the difference, and the bench passed on both levels (16 of 16, 15 of
15) with the stage.

Slow loads in the eco stage
---------------------------

After b13e's route (6cbf585) the slice read 14 pins over max slew at SS and
19 at FF, by the eco stage's own extraction::

   eco_split_4211846/A                   320.00  458.08 -138.08 (VIOLATED)
   eco_split_7011873/A                   320.00  436.86 -116.86 (VIOLATED)
   u_home_table.entries[816]$_DFFE_PP_/SE  320.00  341.16  -21.16 (VIOLATED)
   ...

Most are on one scan enable net of 50 loads, which read 355 to 363 ps on the
extraction before the repair. repair_design gave 47 of its loads a BUFx16f,
judged on the Steiner estimate, and the route left them at up to 341 ps.
The split step after repair_design never saw them, since it read the new net
on the estimate too. The other three are the inputs of buffers that the
stage made through odb on write bus feeds with one or two far loads: placed at
the loads, such a buffer takes no load off the driver and sees the whole wire.

The eco stage now takes every load from 240 ps on, on the extraction and
before repair_design, keeps those nets from repair_design and splits them in
groups of 16, and a group that holds every load of its net gets its buffer
halfway between the driver and the loads (9f357e6). On a copy of b13e's route
(b14t) the repair put 229 buffers on 144 nets (186 on 125 before), with the
same estimate of -15.6 ps at SS. b14t's route was stopped unfinished, so
the change is judged on b14s below.

Top steer decision
------------------

The top's worst path on b13n's global route ran from
u_rf_ingress.u_response.bypass through the steer arbitration into the enable
of u_steer.g_link[0]'s clock gate (-286.8 ps), and the same start into the
steer register's data (-159.7 ps). Five changes (h-top14, now f6b6060 to
c43d8a4):

- Each ingress buffer keeps its candidate target and data flag in flops,
  loaded from the next state of the port register or of the head. This is a
  retiming, and an assertion in rdc_ingress_buffer checks that the candidate
  equals the port register's decode whenever the buffer is bypassed.
- The steer forms each slice's credit count and return from registers, and
  the late take only picks between that sum and the sum less one.
- The steer register's clock gate opens on any claim or lock of its link, a
  superset of a granted flit. A slice reads the flit only in a cycle with its
  own valid, and then the register holds the flit granted the cycle before,
  as with the exact enable. An assertion in rdc_steer fails when a granted
  flit meets a closed gate, and the proof tb/formal/rdc_flit_valid_check.sby
  shows that the input queue's outputs do not depend on a link's flit in
  cycles where its valid is low (abc pdr, 16 minutes, by hand).
- The socket-full flags are registered from the next count, and the new
  flops are fenced into the west strip with the candidate flops, whose
  missing fence first gave -2,218.2 ps at placement.

Each broken copy was seen to fail its check: the buffer's input taken from
the current port register (the assertion fails in all 12 bench runs), the
gate opened on response claims only (the steer assertion fails in all 12),
and the input queue's socket decode ignoring in_ls_valid (the proof fails in
6 s). An enable of claims without the lock term passed the bench, and the
lock term stays.

.. list-table:: Top against the slice's tree views (SS)
   :header-rows: 1

   * - Stage
     - b13n (a119b4a's top)
     - h-top14 (860d3c7)
   * - placement
     - -79.9 ps, TNS -4.0 ns
     - -135.4 ps, TNS -5.1 ns
   * - after the tree
     - -209.0 ps, TNS -99.9 ns
     - -250.4 ps, TNS -91.5 ns
   * - global route
     - -286.8 ps, TNS -81.0 ns, 2 overflows
     - -150.0 ps, TNS -84.0 ns, 1 overflow
   * - steer gate enables (global route)
     - -286.8 ps
     - +227.9 ps
   * - slice_ls_flit, slice_rf_flit
     - -159.7, -151.1 ps
     - -150.0, -143.9 ps
   * - slice valid, lock_target
     - -21.3, +0.7 ps
     - -135.9, -98.9 ps

The worst path now runs from u_rf_ingress.u_response.candidate_data_head into
slice_ls_flit[24] through 17 cells and about 1,046 ps of logic, and it would
miss by about 77 ps with no clock skew at all. The valid and lock paths now
wait behind the buffer tree of the wide flit select. The top's own cells went
from 31,967 to 31,697. The slice views of this run are b13n's tree views,
without the slice's reset stage.

Mutant survivors
----------------

ci-s13d left four survivors of the top's draw: 3, 21, 99 and 100.

- 100 (replay_busy raised for any message in slice 3's decide stage): review
  case 13 holds a PutM behind two MemWrs and a socket read of a pending line,
  which then wait in turn every other cycle, so the decide stage never has a
  gap, while four GetM wait behind a GetM whose InvAck is held. After the
  InvAck the four must be answered within 1,000 cycles. With the mutant none
  is (sign-off's mutant netlist of ci-s13d, +signoff_mutant=100, and a hand
  copy with the fault in slice 3 alone); without it all four are answered in
  121 cycles. Case 13 runs inside the review run and adds about 1,030 cycles.
- 3 (bit 13 of the lowest-one pick over replay_ready in slice 2) changes
  nothing unless entry 13 holds a ready replay. A request is queued only
  into the lowest free entry while four are free, so it lands in entries 0
  to 12, and a replay is written back only into its own entry. The proof
  tb/formal/rdc_queued_entry_check.sby holds the home table against a model
  of the engine, written from rdc_engine, and shows replay_ready[15:13] stays
  0 (abc pdr, 1 s). Its loose task, which allows captures in consecutive
  cycles, fails at step 7, and a scratch variant that queues with three
  entries free fails at step 13. A monitor over all eight slices in the 12
  bench runs never saw a ready bit above 12.
- 21, now drawn as 20 (one 64-bit chunk of the MemWr staging register clocked
  on the inverted clock), gives the same port behaviour in a zero-delay
  simulation. A bench assertion on the chunk's clock would have to name a
  signal inside the design, which the design check refuses and the mutant
  and gate-level netlists do not keep, so it has no test.
- 99 is argued in r08.

ci-s14a is ``bash .ci/run`` on a fresh clone of c43d8a4 (the reset stage, the
steer changes and case 13) with an empty HOME, which passed in 1,158 s
(19 minutes): bench 16 of 16 and 15 of 15, coverage 98.9% of lines and 98.6%
of branches, the top's mutants 28 of 30 and 19 of 20 (survivors 3, 20, 99).

A second round on the same branch (now 96a66ce to 6584a6d):

- The valids, the lock target and the credit takes read a per-slice grant,
  the candidate target masked by its allowed bits and by no higher eligible
  class, instead of the class select. A candidate targets one slice at most,
  so the grant equals the target masked by the select; two assertions check
  that the candidate target is one-hot or zero and that the two agree. Since
  the grant differs from that product where the target is not one-hot,
  synthesis keeps it apart, and the select now drives only the pops, the
  flit mux and the lock.
- The not-zero flags of every slice credit count and the socket-request data
  flag are flops loaded from the next count (40 flops), checked against the
  count by an assertion.
- The placement's scan restitch kept every scan port out of the slots used by
  the others, and snaps a moved pin to the track at or below its slot, so the
  40 new flops no longer put two scan outputs onto scan_in[88] and [31]
  (placement rerun: 0 overlapping pins, -90.4 ps). The tree and the global
  route below ran before this fix, on a tree database whose two pins were
  moved by hand, so they do not rebuild from committed files as they stand.

Broken copies failed: the grant without the higher-class mask (9 of 16 runs
on the grant assertion) and flags that ignore the take (every run on the flag
assertion). Bench 16 of 16 after each step, coverage 98.9% and 98.6%, mutants
28 of 30 and 18 of 20 with the same verdicts (before review case 13 joined).

.. list-table:: Top, SS, WNS (ps) and TNS (ns)
   :header-rows: 1

   * - Family
     - placement
     - after the tree
     - global route
   * - whole top, first round
     - -135.4 / -5.1
     - -250.4 / -91.5
     - -150.0 / -84.0
   * - whole top, second round
     - -90.4 / -2.8
     - -193.2 / -67.6
     - -97.6 / -43.2
   * - slice_ls_flit, second round
     - +1.8
     - -29.9
     - -95.8
   * - slice_rf_flit, second round
     - -0.1
     - -43.9
     - -97.6
   * - slice valids, lock_target, credit_count
     - +173.7, +213.5, +54.9
     - +158.1, +191.5, +46.1
     - +110.5, +144.5, +17.1
   * - egress scheduler
     - +2.4
     - -45.7
     - -94.4

On the worst path, into slice_rf_flit[256], the launching clock arrives at
697.8 ps and the steer register's at 581.2 ps through its gate, 64 ps early
after reconvergence pessimism; the tree's own balance table had put both
steer gates at about 710 ps. Without that skew the path would still miss by
about 33 ps. Hold on the global route fell to -11.7 ps at SS and -13.9 ps at
FF, and the route has 4 overflows (2 on M4, 2 on M6). The top's own cells are
31,984, 16 under the ceiling.

The mended slice, laid out again (b14s, b14v)
---------------------------------------------

b14s is the slice of 4653374 (the reset stage) and 9f357e6 (the eco stage's
slow loads) from an empty folder. Its first detailed route, at 8 threads,
was killed by the kernel for want of memory in its third iteration, while a
second route (b14t) and a CI trial shared the machine (21 GB, 19 GB and
more of 47 GB); b14t's route was stopped and the slice's route started
again alone at 13 threads.

.. list-table:: b14s and b14v, SS setup and FF hold (ps)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Other
   * - synthesis
     - -
     - -
     - 39,707 cells
   * - placement
     - -30.9 (TNS -5.0 ns), worst in_credit[3] and in_rf_valid port paths
     - +20.3 (SS)
     - 56% utilization, 48,610 instances; b13n -61.7
   * - after the tree
     - +8.8
     - -14.1
     - 58%, 54,392 instances; b13n -69.0
   * - global route
     - -37.9 (TNS -0.72 ns), u_home_table.replay_ready[8] into u_directory0
     - -3.6
     - 0 overflow in 0.7 minutes
   * - detailed route
     - -18.9 by the eco stage's extraction, u_data_array.move_class[0] into u_data5
     - -1.2
     - 0 violations after 8 iterations, 51.3 minutes at 13 threads, 0 antenna; 286 pins over max slew at SS, 161 at FF
   * - eco stage
     - -4.0, u_data_array.copy_source_way[0] into u_writeback_data
     - +3.5
     - 563 cells added (1.04%), 265 split buffers on 147 nets (5 groups through odb), 298 hold buffers, 1,024 nets rerouted; full route 50.9 minutes, 0 markers; 1 pin over max slew at SS (write_mouth3_160/A, 322.98 ps), 0 at FF
   * - eco_vt (b14v)
     - +17.3 on the eco stage's extraction, +1.9 on the final stage's
     - +3.5
     - 4 cells swapped, 0 pins over max slew, 96 SLVT cells (0.19%)

Sign-off read b14s's final database, before the eco_vt stage existed
(slice14, stopped after 16 checks once b14v was ready): lvs, grid, routing,
equiv, placement, corners, parasitics, bench and coverage passed; slack
failed on one endpoint, the eco stage's own path and figure::

   fail setup/func/SS: -0.003998 ns (at least 0), u_data_array.copy_source_way[0]$_DFFE_PP_/QN
        to u_writeback_data.u_macro/wdata_in[45]; 1 of 16510 endpoints miss

and electrical on the same pin as the stage (write_mouth3_160/A, 0.323 ns).
The path runs through one of the eco stage's split buffers (eco_split_21612013,
BUFx4 in RVT, 152 ps), which the stage placed halfway along the net of a
write bus feed.

eco_vt (b54fe3a) is a scripted stage on the routed database: repair_timing
swaps Vt alone, with a 15 ps margin, on the eco stage's extraction, and the
driver of any pin still over the slew limit gets its SLVT twin. It refuses
any other change. ASAP7's Vt flavours share footprints and pins, so no cell
moves and no wire changes. b14v holds copies of b14s's stages with their
keys; the eco stage's key was computed again for the flow.mk that names the
new stage (its own commands and inputs did not change) and eco.odb dated
after it, so that only eco_vt and the later stages ran.

The first eco_vt database failed sign-off's lvs (11 of 51,087 nets open) and
parasitics (11 nets without parasitics) while slack and electrical passed
(slice14v, stopped): the 11 nets of the 4 swapped cells had lost their wires,
since a swap through the resizer destroys them, as the eco stage notes. The
stage now copies every wire before the swaps, gives back those that were
lost (11) and fails if the number of routed nets changes (ddbba98).

slice14w: sign-off of b14v
--------------------------

``make final-slice views-slice sdc-slice THREADS=12`` on b14v (the final
stage's extraction reads +1.9 ps at SS and hold +3.5 ps at FF), then
``signoff run signoff/rdc_slice.toml -j 14 --record --out
build/signoff/slice14w`` on d1bc96a, with the row rdc_slice:electrical
removed from signoff/pending, in 21 minutes::

   PASS  lock, size, structure, design, placement, crossings, equiv,
         electrical, parasitics, corners, slack, lvs, grid, bench, routing,
         coverage, gatesim, macros, drc, exceptions, constrained, sdc, rtl,
         power, ir
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 60.764 ps (at most 60),
         u_input_queue.u_forward.decide_pointer$_SDFFE_PP0P_/CLK; 2 of 7464 pins over
   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught
   FAIL  goals        0 of 1 items passed
         fail die_area_um2: 35363 (at most 34600)
   SIGNOFF FAIL rdc_slice (not signed off): 25 passed; failed: mutants, clocks, goals

.. list-table:: Sign-off figures of b14v
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, TT, FF (func)
     - +1.9, +133.0, +176.0 ps
   * - hold at SS, TT, FF
     - +14.2, +8.8, +3.5 ps
   * - clock latency, skew, port skew (SS)
     - 319.9, 71.5, 38.0 ps
   * - power at SS on test=workload
     - 56.73 mW (52.88 mW of it the macros')
   * - static IR drop
     - 0.88% (5.5 mV)
   * - wire length
     - 581,405 um, M2 to M5
   * - die, core
     - 186.84 x 189.27 um, 185.76 x 188.19 um

Findings:

- Every timing, electrical and layout check passes on the mended slice with
  its reset stage, the eco stage and eco_vt.
- goals fails on the die area. The floorplan takes the core height from the
  cell area at 53% utilization, and the mends took it from 183.33 to
  188.19 um. The README's outline row still gave int_slice's figure of r11,
  which no longer held for b13n either. The height must be capped at the
  outline (183.87 um at most), which means a new layout from the floorplan.
- clocks fails at TT alone, by 0.8 ps, on two flops' clock pins.
- mutants fails on the slice's own draw, which CI does not run (it runs the
  top's). The survivors are 1, 2, 3, 5, 6, 8, 18 and 101 (signoff/pending,
  rdc_slice:mutants); none has a test yet.

Not done
--------

- The slice's outline, clock slew and mutant survivors above.
- The top's route and sign-off, and the top against b14v's views (h-top14
  used b13n's tree views, without the reset stage).
- The 0.92 GHz ECO, which starts from a signed-off database.

CI
--

ci-s14a (c43d8a4) passed in 19 minutes, ci-s14b (6584a6d, with the second
steer round) in 33 minutes beside layout runs, with bench 16 of 16 and 15 of
15, coverage 98.9% of lines and 98.6% of branches and the top's mutants 28
of 30 and 19 of 20, and ci-s14c (f3d4873, with the eco_vt stage and the
pending row removed) in 23 minutes beside sign-off's run of b14v. ci-s14d
(b16beda, with the eco_vt stage's wire copy, the pending rows and this
record) passed in 19 minutes: bench 16 of 16 and 15 of 15, coverage passed,
the top's mutants 28 of 30 and 19 of 20.

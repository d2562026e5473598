# Irkutsk-RDC

Irkutsk-RDC is the remote directory cache of our CC-NUMA node controller, in
ASAP7. It joins four local sockets to a fabric of up to 16 nodes: it caches
lines homed on other nodes for the sockets, keeps a partial directory of local
lines that other nodes hold, forwards dirty data from owner to requester in
three hops, and queues conflicting requests per line at the home. It is built
as one top level (`rdc_top`) and eight copies of one hardened slice
(`rdc_slice`), with 112 SRAM macros. The specification is in
[doc/plan.rst](doc/plan.rst), the pins in
[doc/interface.rst](doc/interface.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

![rdc_slice final](runs/r46_b19s_final.png)

The picture is the slice's final database (b19s, r46). The logic stands
north of the row of eight data macros, and the tag, directory and writeback
macros line the north edge.

## Status

The design is **not signed off**, since the top is not. The mends below are
in no layout of the whole design. The last finished layout of the top is
build-s4t on the frozen RTL (r19, recorded at 1f525c4), whose whole sign-off
run read FAIL (top_full, r21). The last finished layout of the slice is b19s,
built on 2b5392d from an empty folder after the machine and its build folders
were replaced (r46).

The slice, b19s, reads **SIGNOFF PASS** in sign-off's whole run (slice19,
r46): outline 34,556 um2, clock slew 46.4 ps at TT, mutants 26 of 30 and 20
of 20, slack +13.4 ps at SS and +3.9 ps at FF on the final stage's
extraction, IR drop 0.88%, with lvs, drc, routing and electrical clean. Up to
its global route it repeats b15s's figures, and its own detailed and eco
routes end as b15e's did. The slice's 0.92 GHz timing ECO read **SIGNOFF
PASS** on b15e (slice_eco16d, r42; slice_eco18, r45): setup +4.5 ps at SS
and hold +2.9 ps at FF at 1,086 ps, 2.20% of the cells changed and 2.21%
SLVT. b15e was lost with its machine, and the ECO has not been run on b19s.

The top's global route now ends without overflow. Against b19s's tree-stage
views, with 24 rounds against overflow and one repair round, it misses setup
by 13.7 ps (TNS -0.03 ns) with hold at +9.6 ps at FF, and horizontal M6 use
over the slice columns is at most 46.9% (b19a, r46). The top is not routed in
detail and has not been laid out on the routed slice's views.

The RTL carries mends for five faults found after the frozen layout: a
home table that could fill with queued requests and hang, two
deadlocks between two nodes of this design on the writeback buffer and on the
egress staging register, a memory Data that no forward asked for being
relayed, and a throughput shortfall when socket hits fall on the slices by
address. Each has a test in the bench that fails on the RTL before the mends
(831de5d) and passes now. A sixth, rf_out falling to 998 flits in a window
at some orders of the workload's hits, is mended in the egress scheduler,
which now also reads the socket-full flags from a copy of its own in the
east strip. Its test fails on 1a1db89 and passes now (r43). The third
egress staging register and the slice's reset stage take the slice from
6,387 to 7,464 flops, so the slice has 20 scan chains instead of 16, and the
top 188 scan ports instead of 156.

Every corner's parasitics now come from one extraction with the kit's rules
unscaled, as sign-off extracts, in the final stage, the views, the hand-off,
the repair stages and the ECO. The kit gives no temperature dependence for
its wires, so the effect of temperature on wire resistance is not modelled.

`bash .ci/run` on a fresh clone with an empty HOME passed in 26 minutes on
8421888 (ci-s19a), at the lowest priority beside the slice's eco stage.

## Targets and results

Figures marked (831de5d) are on the RTL before the mends, and those marked
(earlier RTL) on older RTL still; each has to be measured again. Figures that
rest on the SRAM macros (every timing and power figure) are estimates, since
the macros have a typical view only and carry a 10% derate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput, each output | 29.4 GB/s at 0.92 GHz (998.6 flits per 1,000 cycles) | 1,000 flits in each of six windows of 1,000 cycles on ls_out and rf_out at the bench's seed and at seeds 415 and 68, with socket hits spread over the slices by address. At every seed from 1 to 640 each window holds 1,000 flits on ls_out and at least 999 on rf_out (999 once, at seed 70) | h-rtl17, test=workload; h-rtl17-seeds, r43 |
| Hit latency, west port register to east port register | at most 11 cycles | 11 | h-rtl17, test=one_slice |
| One slice's beat rate | 1,000 beats per 1,000 cycles (a request every other cycle) | 1,000 | h-rtl17, test=one_slice |
| Bench, 12 runs | all pass | 16 of 16 items on rdc_top, 15 of 15 on rdc_slice | h-rtl17 |
| Coverage | 90% of lines and of branches | 98.9% of lines, 98.6% of branches | h-rtl17 |
| Mutants, rdc_top | 85% of 30 and 70% of 20 caught | 28 of 30 and 19 of 20; survivors in the replay candidate pick (slice 2), a staging register chunk's clock and the directory way of an ending eviction | h-rtl17, r40; ci-s19a, r46 |
| Slice cells | 52,000 ceiling | 39,707 after synthesis, 48,531 instances placed with buffers | b15s, r41; b19s, r46 |
| Top own cells | 32,000 ceiling | 31,828 cells | h-rtl17, r43 |
| Slice flops | at most 8,000 (20 chains of 400) | 7,464 on 20 chains of 373 and 374 | b14s, r40 |
| Top scan chains | own chains plus the 160 slice chains, each shifted through | 188 ports in the RTL and the synthesized top, not placed or shifted yet; 156 chains all shifted through with 16 a slice (earlier RTL) | scan_top_s4t, r19 |
| Slice outline | at most 34,600 um2, aspect at most 1.5 | die 186.84 x 184.95 um (34,556 um2), core 185.76 x 183.87 um, aspect 1.01 | b19s, slice19, r46 |
| Slice starting utilization | 53% (plus or minus one point, cells and macros over the core at the floorplan) | **missed**: 54.8% by the targets check (18,733 of 34,156 um2, the floorplan's write-data buffers included), 54.19% by the floorplan stage's report on the synthesized netlist alone; 57.3% placed | targets16 on b15e's floorplan, r42; b15s reports/floorplan.txt |
| Slice placed setup WNS, SS, 1.136 ns | about -57 ps or better at placement | -26.9 ps (TNS -2.6 ns, hold +26.4 ps) | b15s, r41; b19s, r46 |
| Slice setup after the tree and on the global route, SS | met | +15.4 ps after the tree stage's repair (hold -19.2 ps at FF), -21.8 ps on the global route (TNS -0.08 ns, hold -11.0 ps at FF) | b15s, r41; b19s, r46 |
| Slice global route | no overflow | 0 (0.9 minutes, 6 congestion iterations) | b19s, r46 |
| Slice detailed route | no violation | 2 markers after 64 iterations (22,512 after the first), 58.0 minutes at 12 threads, passed to the eco stage, whose full route ended with 0 markers in 58.3 minutes | b19s, r46 |
| Slice sign-off timing, routed | met at SS and FF | slack check passes in both modes at SS, TT and FF; +13.4 ps at SS and +3.9 ps at FF on the final stage's extraction | b19s, slice19, r46 |
| Slice slew after the post-route repair | no pin over 320 ps | no pin over at SS, TT or FF in both modes, worst 314 ps at SS | b19s, slice19, r46 |
| Slice static IR drop | at most 1.0% | 0.88% (5.5 mV) by sign-off's check, with ideal supplies on the M5 pins | b19s, slice19, r46 |
| Slice power | no limit | 56.7 mW on test=workload | b19s, slice19, r46 |
| SLVT share | at most 32% per level | 0.21% in the slice after the eco_vt stage | b19s, r46 |
| Top setup, SS, 1.136 ns | met | against b19s's tree-stage views, on the global route after its repair with 24 rounds against overflow: -13.7 ps (TNS -0.03 ns, hold +17.8 ps at SS and +9.6 ps at FF), worst from candidate_target[25] into u_steer.count_nonzero[8]; against b15e's routed views, on the global route after its repair: -84.1 ps (TNS -0.98 ns, hold +13.7 ps at SS and +8.9 ps at FF), worst from slice_ls_flit[280] into u_slice7, after -171.2 ps after the tree; -11.4 ps on the RTL before r43 (TNS -0.03 ns, b17u); with the egress block at 20% and two repair rounds, -105.8 ps (TNS -7.4 ns, hold +8.8 ps at FF, b18a) | b19a, r46; b17v, b17u, r44; b18a, r45 |
| Top global route | no overflow | 0 after the first route and after the repair's incremental route, with 24 rounds against overflow (b19a); with eight rounds, 10 single-track overflows on M6 after the repair's route (8 on b17u), with the tracks under the grid's via stacks taken out of the router's capacity; 163 after either repair round of b18a, 104 of them in one row over column 2 | b19a, r46; b17v, b17u, r44; b18a, r45 |
| Top detailed route, sign-off | no violation, SIGNOFF PASS | not routed: b17u's route (RTL before r43) fell from 37,467 markers after its first iteration to 1,986 after iteration 12 (about 3 h 20 min at 10 threads), 1,935 of them in the egress block of the east strip, and was still running; one router round only, FAIL (earlier RTL) | b17u, r44; build-s4t, r19; top_full, r21 |
| Top aspect and channels | about 2:1, channels at most 12 um | 2.26 (884.52 x 391.5 um), channels 11.988 um | build-grid, r23; build-s4t, r19 |
| Top port skew | at most 56.8 ps at the port registers | 26.9, 15.7 and 11.7 ps at SS, TT and FF on the global route by OpenSTA (earlier RTL); sign-off reads only a routed top | build-top8b, r31 |
| Top static IR drop | at most 1.5% | 1.11% and 1.29% by our own model of the slice-relative grid with a cut on every other M6 track, about 0.1 point more estimated for the thinned cuts under every slice strap; sign-off's check needs a routed top | r23, r44 |
| ECO at 0.92 GHz, slice | at most 4% changed, 2% moved, SLVT at most 32%, SIGNOFF PASS | 2.20% changed, 1 cell moved, 2.21% SLVT; setup +4.5 ps at SS and hold +2.9 ps at FF by sign-off, SIGNOFF PASS, on b15e, which was lost with its machine; not run on b19s | b15e/eco92, slice_eco16d, r42; slice_eco18, r45 |
| ECO at 0.92 GHz, top | as the slice | not run, since the top is not routed | |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD with OpenSTA, Verilator 5 and Icarus Verilog,
KLayout's Python module for pictures, SymbiYosys for the four proofs in
tb/formal/ (run by hand), and Rumur for `make model`, which
`model/model.mk` installs from Debian's packages when it is missing.
`.ci/run` checks for the rest.

## Use

| Command | What it does |
| --- | --- |
| `make check` | the CI test: lock, design and bench on both levels, coverage, mutants, the slice through placement with its checks, sign-off's early check on both levels, and the checks' self-tests |
| `make bench`, `make coverage`, `make mutants` | those sign-off checks alone |
| `make known-misses` | the bench's known misses, which fail until they are mended (outside CI) |
| `make workload-seeds` | the workload at seeds 1 to 640, one run each with its log, and the lowest window of each output (outside CI) |
| `make place-slice`, `make place-top` | the flow to placement (stage by stage: synth, floorplan, pdn, scan, place) |
| `make cts-slice`, `groute-slice`, `route-slice`, `eco-slice` | the slice's clock tree, global route (with its congestion report), detailed route and post-route repair; `make final-slice` then runs the eco_vt stage, Vt swaps on the routed database for what the repair's route left |
| `make final-slice` | the routed slice with fill, netlist, SPEF for each corner and GDS, as sign-off reads them |
| `make views-slice` | the slice's LEF and its SS, TT and FF timing views, which the top reads (`SLICE_VIEW_STAGE=cts` writes them from the clock tree, before the slice is routed) |
| `make handoff` | both levels' GDS, LEF, Liberty, netlist, SPEF and plain SDC of each mode, with a manifest, in `build/handoff/` (see the flow's README) |
| `make eco92-slice`, `make eco92-top` | the 0.92 GHz timing ECO on a copy of the frozen database under `build/eco92/`, with its change counts (see the flow's README) |
| `make cts-top`, `groute-top`, `final-top` | the top's designed clock tree, its global route with M6 use per slice column, and the later stages |
| `make signoff` | both levels rebuilt to GDS, a whole `signoff run` of each, and the project's own checks (outside CI; it takes hours) |
| `make model`, `make model-findings` | the Murphi models of the protocol and the slice pipeline, and the counterexample of each rule that the models decided (outside CI) |
| `make scan-shift four-state flat-timing targets` | the project's own checks |

Builds go to `build/`, which may be a link to a cache folder. A stage runs again
only when the content of its inputs changes.

## Open items

Every miss stands in [signoff/pending](signoff/pending) with its figure. In
short:

- **Slice starting utilization.** The slice starts at 54.8% at the floorplan
  by the targets check (targets16, r42), against 53% plus or minus one point.
  The outline goal of 34,600 um2 was fixed at the freeze for 53% of the
  netlist of then; the cells that the mends added do not fit it at 53%, and
  the floorplan keeps the outline goal, which is locked.
- **Slice mutants.** The slice's own draw, which CI does not run, catches
  26 of 30 and 20 of 20 under signoff 1.6d (slice19, r46). Survivors 1 and
  3 are argued to change no output (r41), and survivor 5 (bit 6 of the home
  table's match vector stuck at 0 in its index encoder) matters only with two
  home transactions of one line in the table, which the engine never writes
  (r46). None of the three has a proof. Survivor 8 ('copy_pending == 8'd0'
  inverted in the data array's job_startable) has no test; an earlier draw of
  the same version (mut19) set it aside by its own rule. Review case 16 now
  catches control mutant 101 (r46).
- **Top.** The top is not routed on the mended RTL and has not been laid
  out on the routed slice's views. Against b19s's tree-stage views its
  global route ends without overflow and misses setup by 13.7 ps, worst in
  the west strip's steer logic (b19a, r46). b19a's detailed route ended its first iteration with 41,172 markers and had not ended at this landing (r46). Sign-off has not
  read the top's IR drop, port skew or routing on the mended RTL, and the
  thinned cuts of the grid have not been through sign-off's IR check.
- **0.92 GHz ECO.** The slice's ECO read SIGNOFF PASS on b15e (slice_eco16d,
  and on the present bench slice_eco18, r45). b15e was lost with its
  machine, and the ECO has not been run on b19s. The top's ECO needs a
  routed top.

## RTL changes since the freeze

The RTL was frozen at commit d6af4c3 (rtl/ and sim/ as they stand there).
From then on an RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason.

Two changes followed the freeze, each for a timing report:

- The input queues' beat registers load on any flit at their inputs while
  their beat is not needed, so the beat gates' enables come from the valid
  pins and registered state through one or two cells (Slice clock tree timing,
  section Clock gate enables and the RTL).
- slice_sent is registered inside the register block ahead of the counter
  gates' enables, so SLICE_OUT_k counts one cycle after the flit passes the
  east port register (Top route on the frozen RTL, section slice_sent into
  the counter gates).

Five faults were then mended, each with a bench test that fails on 831de5d
and passes now (r39):

| Fault | Mend | Test |
| --- | --- | --- |
| The home table filled with queued requests whose replays need a directory eviction, and the home role hung | a new request takes one entry and only while four are free; a request that needs an eviction is queued, and its replay evicts; ready replays take turns | review case 9 |
| Two nodes evicting lines homed at each other filled both writeback buffers with evictions and hung | a dirty victim takes a writeback entry only while two are free, so the last entry stays for the home's own entries | review case 6, writeback_full |
| A response from the writeback buffer waited for a request credit behind a staged PutM or MemWr, which hangs two nodes | one staging register each for buffer responses, MemWr and PutM | review cases 7, 8 and 10 |
| Memory Data that no forward asked for was relayed to a GetM requester before the last InvAck | memory Data counts only after the FwdGetM to memory, a Done only once the relayed Data has been taken, and one PutAck for each eviction | protocol_errors |
| ls_out fell to 992 flits in a window when socket hits fall on the slices by address | the top's request buffers let a request pass one for a slice without credit, keeping each slice's order, and ls_out starts its round at a slice whose socket request slots are all taken | workload |

The home table rule is checked in the message model at two entries, where
the earlier rule deadlocks (`make model-findings`, REPLAY_EVICTION_MARGIN).

One more change followed for a timing report. On the routed mended slice every
path that misses setup before the post-route repair starts at rst_n (-63.0 ps
at SS, b13e), because the reset tree to the slice's flops had only what the
700 ps input budget leaves. The slice now registers rst_n once more at its pin,
so a slice leaves reset one cycle later and the tree has a whole cycle.

The top's steer decision was then restructured for its timing report (the
ingress bypass into the steer clock gates, -286.8 ps on b13n's global
route), with every port's cycle-by-cycle behaviour kept (r40):

- each ingress buffer keeps its candidate target and data flag in flops,
  loaded from the next state of the port register or of the head;
- the credit counts' not-zero and data flags are flops loaded from the next
  count, and the late take only picks between two precomputed sums;
- the valids, the lock target and the credit takes read a per-slice grant
  of their own, so that the wide flit select drives only the pops, the flit
  mux and the lock;
- the steer register's clock gate opens on any claim or lock of its link.

Each step is a retiming or an equivalence that an assertion in the RTL
checks in every bench run, and the gate's superset rests on the input
queue reading a flit only with its valid (proof
tb/formal/rdc_flit_valid_check.sby, run by hand).

The egress scheduler was then changed for a failing test, the workload at
other orders of its hits, and for the top's timing after its clock tree
(r43):

- it registers the steer's socket-full flags once more in the east strip,
  and the ls_out round start reads that copy, one cycle after the steer sets
  a flag, so that the wire across the die runs from flop to flop;
- after an rf_out grant the next rf_out round starts at the lowest slice
  with three or more responses waiting, for three grants in a row at most.

Without the second rule the slice that ls_out favours could be passed over
by rf_out round after round, since each ls_out grant blocks it for a cycle.
Its response queue then filled, it took no forward, and its forward at the
head of the in-order rf_in forward buffer held back the forwards for every
other slice until rf_out ran dry. The workload test takes the orders 415 and
68, where rf_out fell to 998 flits in a window, after its own.

## Known weaknesses

- The top's grid now has one V5 and V6 cut on every fourth M6 track under
  each slice strap, half of what it had, and sign-off's IR check has not
  read it. r44 estimates about 0.6 mV more drop in the stacks.
- The bench's known miss (`make known-misses`). A Done that arrives while
  the relayed Data still waits in the block is accepted, since the home does
  not track whether a queued message has left. The list of workload seeds
  that miss is empty (h-rtl17-seeds, r43).
- Orders 92 and 211, which fell to 998 flits on rf_out like 415 and 68, run
  only in `make workload-seeds`, outside CI, since two more orders would take
  the workload run past the bench's time budget and its watchdog.
- The ls_out round start sees a socket-full flag one cycle after the steer
  sets it (r43). The top has not been laid out on that RTL, so the slack
  gained after the clock tree is not measured.
- The rf_in forward and response buffers are still in order, so a forward for
  a slice that takes none holds back the forwards for every other slice. The
  rf_out round start keeps a slice's response queue from filling in the
  workload, but the head-of-line case itself remains. The response buffer
  carried no traffic in the workload's windows, so its own case was not
  exercised.
- The message model checks the home table rule with two entries and the
  margins scaled down, not at 16, and it passes with only the oldest ready
  replay tried, so it does not show that the turns are needed.
- Forwards' socket operations may still take the last free home table
  entries. That delays a replay's eviction until they end; no run measured it.
- Review case 6 stands in for the other node with a partner that holds its
  PutAck, and tests one direction only.
- The writeback buffer's read port serves a response load first, then PutM,
  then MemWr. That no load starves rests on argument and the bench.
- A slice with no free socket request slot still holds its own requests in
  its link's four-slot request buffer. Requests for other slices pass them,
  and ls_out starts its round at such a slice for up to three grants in a row.
  rf_out likewise starts its round at a slice with three or more responses
  waiting. Both rules are fair to the other slices by argument only, and
  when several slices qualify the lowest-numbered is served first.
- The top's own logic synthesizes to 31,828 cells, 172 under its ceiling of
  32,000. Equal forms of the egress scheduler of r43 gave 31,828 to 32,447,
  so any rewrite of that logic can take up the margin.
- Each slice queue holds at most one data message, which rests on the top's
  credit rule. A simulation assertion in the queue guards it.
- The egress scheduler's tie-break between two outputs is fair by argument
  only.
- Some phases of r16 reach their mutants through the home table's entry
  numbers and the order in which free ways are taken, and would stop reaching
  them if that allocation order changed.
- Three mutants survive the top's run (ci-s14a, r40). The drawn bit of the
  replay candidate pick in slice 2 (bit 13) only matters when entry 13 holds
  a ready replay, and the proof tb/formal/rdc_queued_entry_check.sby shows
  that entries 13 to 15 never do. That proof holds the home table against a
  model of the engine, written from rdc_engine, not against the engine
  itself. A staging register chunk's clock inverted changes no port in a
  zero-delay simulation, and no bench test can reach it without naming a
  signal inside the design. The directory way of an ending eviction is
  argued in r08.
- The steer register of each link loads on any claim or lock, a superset of
  a granted flit. That the slices read it only with their valid rests on an
  assertion in rdc_steer and on the proof tb/formal/rdc_flit_valid_check.sby
  of the input queue, which ran by hand (16 minutes) and not in CI.
- The slice's setup slack at SS is +1.9 ps on b14v, thin against any change
  of the route.
- The slice's own mutant draw is not in CI, so its fall from a pass on
  831de5d to 23 of 30 on the mended RTL was found only by the whole
  sign-off run (slice14w).
- The effect of temperature on wire resistance is not modelled (see Status).

## Scripts of earlier trials

These scripts served trials recorded in runs/ and are not part of the build or
CI. Each runs at the commit named, on the database that its record names.

| Script | What it did | Commit | Record |
| --- | --- | --- | --- |
| scripts/grid_swap.tcl | draws the top's grid again on a tree or routed database (metal change) | a2b2b5d | r23, r27 |
| runs/r30_egress_busy.patch | RTL trial of the egress arbiter's busy flags | ebb9ca1 | r30 |
| scripts/gate_copy_trial.tcl | copies of a steer clock gate at the branch buffers, on the top's placement | b17938a | r33 |
| scripts/strip_load.tcl, scripts/repeated_wire.tcl, scripts/path_share.tcl | the top's strip loads, repeated wires and shared path segments | 5df9f47, 9826562, 93ceb35 | r23, r24, r30 |
| scripts/guide_load.tcl, scripts/grt_slice_capacity.tcl, scripts/risk_path.tcl | global-route guide loads, a slice abstract's routing capacity, and the known-risk path | 083d7cc, 6ea5406, 9f1cfb4 | r21, r22, r29 |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | our simulation models of the three SRAM macros |
| tb/ | the self-checking testbench and its reference model |
| model/ | Murphi models of the protocol and the slice pipeline |
| flow/ | Yosys and OpenROAD scripts by stage, settings by level, constraints by mode |
| eco/ | the 0.92 GHz timing ECO: rounds, patched constraints and change check |
| scripts/ | the project's own checks (floorplan and scan targets, scan shift, four-state reset, flat timing, targets), and scripts of earlier trials |
| signoff/ | sign-off configurations, the locked limits, and the pending list |
| designs/ | the design files that sign-off reads |
| doc/ | plan (specification), interface, cross-die timing budget, design review, integration notes |
| runs/ | run records and the table of runs |
| tests/cases/ | bad inputs on which each own check must fail |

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

![rdc_slice routed](runs/r32_build8_routed.png)

The picture is the slice's first clean route (build8, r32), on the RTL before
the mends listed under "RTL changes since the freeze". The logic stands north
of the row of eight data macros, and the tag, directory and writeback macros
line the north edge.

## Status

The design is **not signed off**, and neither level has a database that
passes sign-off.

The RTL now carries mends for five faults found after the last layout: a
home table that could fill with queued requests and hang, two
deadlocks between two nodes of this design on the writeback buffer and on the
egress staging register, a memory Data that no forward asked for being
relayed, and a throughput shortfall when socket hits fall on the slices by
address. Each has a test in the bench that fails on the RTL before the mends
(831de5d) and passes now. The third egress staging register takes the slice
from 6,387 to 7,463 flops (7,464 with the reset stage below), so the slice now has 20 scan chains instead of 16,
and the top 188 scan ports instead of 156.

Every layout and sign-off figure of 831de5d's RTL and earlier must be made
again on the mended RTL. The table below gives the latest figure of each
target and marks those of the earlier RTL. The slice on the mended RTL has
been taken through its detailed route, which ended with no violation (b13n,
r39). Its post-route repair routed clean too, but its buffers on 106 write
bus feeds left them with input slews of about 2 ns, so the slice reads
-1,061.9 ps of setup after that route, and no database of the mended slice
can pass sign-off yet. The mended top reaches its global route with 2
overflows and misses setup there by 286.8 ps on the steer-gate path that it
missed by 241.6 ps before (b13n, r39).

Every corner's parasitics now come from one extraction with the kit's rules
unscaled, as sign-off extracts, in the final stage, the views, the hand-off,
the repair stages and the ECO. The kit gives no temperature dependence for
its wires, so the effect of temperature on wire resistance is not modelled.

`bash .ci/run` on a fresh clone with an empty HOME passed in 19
minutes on c43d8a4, with the slice's reset stage, the top's first steer
changes and review case 13, beside layout runs (ci-s14a).

## Targets and results

Figures marked (831de5d) are on the RTL before the mends, and those marked
(earlier RTL) on older RTL still; each has to be measured again. Figures that
rest on the SRAM macros (every timing and power figure) are estimates, since
the macros have a typical view only and carry a 10% derate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput, each output | 29.4 GB/s at 0.92 GHz (998.6 flits per 1,000 cycles) | 1,000 flits in each of six windows of 1,000 cycles on ls_out and rf_out, with socket hits spread over the slices by address | ci-s13b, test=workload |
| Hit latency, west port register to east port register | at most 11 cycles | 11 | ci-s13b, test=one_slice |
| One slice's beat rate | 1,000 beats per 1,000 cycles (a request every other cycle) | 1,000 | ci-s13b, test=one_slice |
| Bench, 12 runs | all pass | 16 of 16 items on rdc_top, 15 of 15 on rdc_slice | ci-s14a |
| Coverage | 90% of lines and of branches | 98.9% of lines, 98.6% of branches | ci-s14a |
| Mutants, rdc_top | 85% of 30 and 70% of 20 caught | 28 of 30 and 19 of 20; survivors in the replay candidate pick (slice 2), a staging register chunk's clock and the directory way of an ending eviction | ci-s14a, r40 |
| Slice cells | 52,000 ceiling | 40,372 after synthesis, 49,169 instances placed with buffers | b13n, r39 |
| Top own cells | 32,000 ceiling | 31,984 cells | h-top14, r40 |
| Slice flops | at most 8,000 (20 chains of 400) | 7,464 on 20 chains of 373 and 374 | b14s, r40 |
| Top scan chains | own chains plus the 160 slice chains, each shifted through | 188 ports in the RTL and the synthesized top, not placed or shifted yet; 156 chains all shifted through with 16 a slice (earlier RTL) | scan_top_s4t, r19 |
| Slice outline | at most 34,600 um2, aspect at most 1.5 | core 185.76 x 183.33 um (52.99% starting utilization), aspect 1.01 | int_slice, r11 |
| Slice placed setup WNS, SS, 1.136 ns | about -57 ps or better at placement | -61.7 ps (TNS -14.8 ns, hold +20.2 ps), worst from the data array's move class into the writeback macro; -17.8 ps on 831de5d's RTL on the same machine | b13n, b13s, r39 |
| Slice setup after the tree and on the global route, SS | met | -69.0 ps after the tree stage's repair (TNS -4.8 ns), -27.2 ps on the global route (TNS -0.64 ns), hold -2.5 ps at SS and -11.9 ps at FF there, worst from the data array's move class into u_data6 and from rst_n into the egress; -1.5 ps on 831de5d's RTL | b13n, b13s, r39 |
| Slice global route | no overflow | 0 (0.9 minutes, 4 congestion iterations) | b13n, r39 |
| Slice detailed route | no violation | 0 violations after 21 iterations (20,728 after the first) in 64.5 minutes, 0 antenna violations; after the eco stage, sign-off's lvs, drc, grid, routing and ir checks pass | b13n, slice13_layout, r39 |
| Slice sign-off timing, routed | met at SS and FF | not run by sign-off on the mended RTL; the routed slice reads -63.0 ps at SS and hold -6.9 ps at FF by the eco stage's extraction, and its repair estimates -15.6 ps and +6.0 ps, but after the repair's route it reads -1,061.9 ps through the write bus feeds that the repair split; setup +20.6 ps at SS and hold +3.6 ps at FF by sign-off on a route with 1,853 nets on M6 (831de5d) | b13n, r39; slice12, r38 |
| Slice slew after the post-route repair | no pin over 320 ps | not run on the mended RTL; 27, 27 and 60 pins over at SS, TT and FF, on the scan enable tree (831de5d) | slice12, r38 |
| Slice static IR drop | at most 1.0% | 0.85% (VDD) and 0.88% (VSS) by sign-off's check, with ideal supplies on the M5 pins, on the eco stage's database of the mended slice | slice13_layout, r39 |
| Slice power | no limit | 56.3 mW at SS on the old test=workload (earlier RTL) | slice_dirty, r17 |
| SLVT share | at most 32% per level | 1.20% in the slice after the eco stage (831de5d) | b12s, r38 |
| Top setup, SS, 1.136 ns | met | -90.4 ps at placement, -193.2 ps after the tree and -97.6 ps on the global route (TNS -43.2 ns, hold -11.7 ps at SS and -13.9 ps at FF), worst into slice_rf_flit and slice_ls_flit, whose steer register is clocked 64 ps before its launching flops; the steer's gate enables, valids, lock and credit paths meet; -286.8 ps before the steer changes | h-top14, r40; b13n, r39 |
| Top global route | no overflow | 4 overflows, 2 on M4 and 2 on M6; 2 before the steer changes | h-top14, r40; b13n, r39 |
| Top detailed route, sign-off | no violation, SIGNOFF PASS | one router round only, FAIL (earlier RTL) | build-s4t, r19; top_full, r21 |
| Top aspect and channels | about 2:1, channels at most 12 um | 2.26 (884.52 x 391.5 um), channels 11.988 um | build-grid, r23; build-s4t, r19 |
| Top port skew | at most 56.8 ps at the port registers | 26.9, 15.7 and 11.7 ps at SS, TT and FF on the global route by OpenSTA (earlier RTL); sign-off reads only a routed top | build-top8b, r31 |
| Top static IR drop | at most 1.5% | 1.11% and 1.29% by our own model of the slice-relative grid; sign-off's check needs a routed top | r23 |
| ECO at 0.92 GHz | at most 4% changed, 2% moved, SLVT at most 32% | swap and size rounds on a clean route: 2.96% changed, 0.01% moved, setup -26.7 ps by sign-off (earlier RTL); not run on the mended RTL | build-eco9, r34 |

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
| `make place-slice`, `make place-top` | the flow to placement (stage by stage: synth, floorplan, pdn, scan, place) |
| `make cts-slice`, `groute-slice`, `route-slice`, `eco-slice` | the slice's clock tree, global route (with its congestion report), detailed route and post-route repair |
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

- **The mended RTL's layout.** The slice's detailed route ended clean
  (b13n, r39). Its post-route repair split 106 write bus feeds with buffers
  made through odb, and after the repair's full route those feeds reach 1.9
  to 2.4 ns of slew and setup reads -1,061.9 ps; the feeds' new routes were
  not read. The top on the mended RTL stops at its global
  route with 2 overflows and -286.8 ps of setup (b13n, r39).
- **Slice, from the last layout of 831de5d's RTL** (b12s, slice12, r38): every
  slack item passed, but the database was not legal (1,853 nets on M6 and
  fill on no supply net, both fixed in the flow since) and 27 to 60 scan
  enable pins stayed over max slew.
- **Top.** The top misses setup by 286.8 ps on its global route with 2
  overflows (b13n, r39), and by 241.6 ps with 3 on 831de5d's RTL (b11t,
  r33). Its worst path, from rf_in's port
  register through the ingress decode into a steer clock-gate enable, has
  1,090.3 ps from its launching clock, so it is too deep for one cycle as
  placed. No top has been routed on the slice-relative grid, so sign-off has
  not read its IR drop, port skew or routing.
- **0.92 GHz ECO.** The configurations, patched SDC of both modes, rounds and
  change check are in place, and the rounds ran once on a clean route of the
  earlier RTL (build-eco9, r34), where setup still missed at 1,086 ps. The
  ECO starts from the signed-off database, which does not exist yet.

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

## Known weaknesses

- The bench's known miss: a Done that arrives while the relayed Data still
  waits in the block is accepted, since the home does not track whether a
  queued message has left (`make known-misses`).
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
  That rule is fair to the other slices by argument only, and when several
  slices are full the lowest-numbered is served first.
- The top's own logic synthesizes to 31,984 cells, 16 under its ceiling of
  32,000, and equal logic written in other ways gave up to 32,538.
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

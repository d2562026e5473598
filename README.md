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

The picture is the slice's first clean route (build8, r32), written by the
final stage (flow/scripts/image.py). The logic stands north of the row of
eight data macros, and the tag, directory and writeback macros line the north
edge.

![rdc_top routed](runs/rdc_top_routed.png)

The top of run build-s4t after one round of detailed routing, with its eight
slices, the 55 um west strip and the 65 um east strip.

The design is **not signed off**. This landing holds the RTL with its two
post-freeze changes, its independent testbench, coverage and mutant tests, the
constraints by mode, the flow from synthesis to GDS and timing views, and the
hand-off. Both levels have been through a whole `signoff run` in func and
shift with their figures recorded. The slice on the post-freeze RTL
(slice_record7, r28) passes 23 checks and reads OPEN, with routing, drc, lvs,
setup and hold, and slew open on a route stopped after three iterations. The top's run (top_full, r21) ends FAIL. It passes
structure, crossings, equiv, rtl, bench, coverage, mutants, placement, grid,
macros, power, corners, parasitics, sdc, constrained and exceptions, and all 24
gate-level tests, whose check failed only on a pending row that the run had
read before it was removed. It fails on its one-round route in lvs, drc,
routing, slack, slew, port skew and IR drop, and in levels until the slice is
run again on the post-freeze RTL, each with its pending row.

Since then the slice's floorplan has been drawn again from its data flow five
times (r22). The best candidate (G4) reaches the global route with no
overflow, but its first detailed-route iteration leaves as many markers as the
single data row (22,618 against 22,707), so the row stays the default. Every
route until then had been stopped within the router's first three iterations,
which reroute every net. Run on, the row's route falls to 494 markers after
the fourth iteration and to 21 after the tenth, at two write data pins of one
data macro and in two small clusters of the logic region (full8, r32). That
run was stopped without a database. With the setup-fixed tree of r29, the
route of the committed flow ended with no violation in its tenth iteration
(build8, r32), the slice's first clean route. Its post-route repair, final
stage and sign-off have not run yet, so the slice's route stays open. The
clock tree stage now reads the port budgets on the final tree and repairs
setup again on a trial global route, which takes the slice's setup on the
global route from -95.3 to -1.5 ps (build-slice8/s3, r29). In the top, the
egress arbiter gathered on one clock tap takes the top's setup on the global
route from -377.3 to -109.7 ps with no overflow (build-top8, r30). An independent review of the candidates is in
doc/design_review.rst. The slice rebuilt from an empty build folder repeats
the recorded figures exactly (base7, r28). The top's grid now feeds each slice
from M8 pairs of its own, its strips are 52 and 47 um wide (aspect 2.26), and
its global route leaves one overflow where it left 3,715 (build-grid7/p1w,
r27). Neither level has a clean route, so neither has been signed off.
The clean route rebuilds from committed files: on a new machine, from an
empty build folder on 841f814, the slice's route repeats build8's marker
count after every iteration and ends clean in its tenth (b10s, r35). The
post-route repair on that route has been tried six times (r35); the best
trials reach -17.8 ps of setup with one new marker, or no new marker with
setup lost to a fanout limit, so no eco database has been signed off.
Sign-off's drc check on build8's final GDS finds no marker in the rules it
judges (drc_b8, r35), so the slice's drc row is gone from signoff/pending.
A whole sign-off run of that clean route without the post-route repair
(slice10, r36) passes 24 checks, drc, lvs and routing among them, and
leaves open slack (setup -46.0 ps at SS, hold -10.8 ps at FF) and electrical
(203, 179 and 263 pins over max slew at SS, TT and FF); it failed lvs and
routing only on their stale pending rows, now removed.
`bash .ci/run` on a fresh clone of 841f814 (ci-s10), with an empty HOME,
passed in 29 minutes (mutants 29 of 30 and 19 of 20).
On a third machine the slice's route rebuilt once more with the same
markers after every iteration (b11s, r37). The post-route repair now
repairs setup by Vt swap and sizing alone, with SLVT open from that stage
on; its first round took setup from -46.0 to -1.5 ps and hold at FF from
-10.8 to +2.9 ps, but its repair passes left 23 new router markers and
143 pins over max slew at FF, nearly all scan enable pins whose far loads
repair_design does not see; its second round stopped in the global router,
so no eco database exists and sign-off has read none. The stage now runs one
round with buffers for the loads that stay over max slew; on b11s2 (r37) its
repair estimated setup +36.7 ps and hold +6.0 ps at FF, but its route passes
left 25 markers in the logic band and were not converging, so that run was
stopped without a database. The top's flow repeats its figures on the
new machine (b11t, r33).
The eco stage now routes the whole repaired slice again from the guides of
its incremental global route (r38). On b12s that route ended with no marker
in six iterations, and a whole sign-off run of its database (slice12)
passes 23 checks with every slack item met for the first time: setup
+20.6 ps at SS and hold +3.6 ps at FF, in func and shift. It is not signed
off: 27, 27 and 60 scan enable pins stay over max slew at SS, TT and FF;
the route, which read its database from a DEF without a routing layer
range, put 1,853 nets on M6 above the slice's top layer; and the final
stage's fill joined no supply net, since that DEF carries no global
connection rule (grid and ir). The route sessions and the final stage are
fixed for the last two (5203f1a, 197509b), and b12s2 runs the stage again
with a buffer for every load from 240 ps on and M2 to M5 only; its route
had 28 markers after its twelfth iteration and had not ended at this landing,
so sign-off has not read it. `bash .ci/run` on fresh clones of 5203f1a (ci-s12) and 9ce32fd (ci-s12b),
with an empty HOME, passed in 34 and 39 minutes, and on 36b47b3 (ci-s12c)
in 25 minutes. `bash .ci/run` on fresh clones of f136dfd
(ci-s11) and 545ff85 (ci-s11b), with an empty HOME, passed in 25.7 and
30.5 minutes.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput, lower output | 29.4 GB/s at 0.92 GHz (998.6 flits per 1,000 cycles) | 1,000 flits per 1,000 cycles (29.4 GB/s) | bench_tb3_top, test=workload |
| Hit latency, west port register to east port register | at most 11 cycles | 11 | bench_tb3_top, test=one_slice |
| One slice's beat rate | 1,000 beats per 1,000 cycles (a request every other cycle) | 1,000 | bench_tb3_top, test=one_slice |
| Bench, 12 runs | all pass | 16 of 16 items on rdc_top, 15 of 15 on rdc_slice | bench_tb3_top, bench_tb3 |
| Coverage | 90% of lines and of branches | 98.8% of lines, 98.5% of branches | cov_tb3 |
| Mutants, rdc_top | 85% of 30 and 70% of 20 caught | 29 of 30 and 19 of 20 | mut_top_tb3, r16 |
| Mutants, the slice's own run | 85% of 30 and 70% of 20 caught | 26 of 30 and 19 of 20 | mut_slice_tb3, r16 |
| Slice cells | 26,000 planned, 52,000 ceiling | 37,153 (44,812 placed with buffers, fill aside) | slice_dirty, r17 |
| Top own cells | 16,000 planned, 32,000 ceiling | 30,591; 30,715 on the post-freeze RTL | ci-int2 8921b49; build-rtl5 |
| Slice flops | at most 8,000 (20 chains of 400) | 6,387 on 20 chains of 319 or 320, each shifted through on the placed netlist | h-scan |
| Top scan chains | own chains plus the 160 slice chains, each shifted through | 188 ports synthesized, not yet placed or shifted; with 16 chains a slice, 156 chains (28 own, 8,994 flops; 60,090 flops in all), all pass | h-scan; scan_top_mixed, r17; scan_top_s4t, r19 |
| Slice starting utilization | 53% | 52.99% (core 185.76 x 183.33 um) | int_slice, r11 |
| Slice aspect | at most 1.5 | 1.01 | int_slice, r11 |
| Slice placed setup WNS, SS, 1.136 ns | about -57 ps or better at placement | -27.8 ps (TNS -9.6 ns, hold +20.3 ps) | int_slice, r11 |
| Slice global route | no overflow in the data pin channels (DR9) | 0 in every channel and in all; 0 after 10 rounds on floorplan G4, whose pairs hold one half of two ways side by side (r22) | build-slice, r13; build-phys/e5, r14; build-fp7/g4, r22 |
| Slice hold buffers after the clock tree | about 8,000 budgeted (DR13) | 3,234; 3,309 on the post-freeze RTL | build-phys/e5, r14; build-s5s, r21 |
| Slice setup after the tree, SS, 1.136 ns | met | -43.0 ps after repair, -64.8 ps on global routes (TNS -2.5 ns) (open); with the beat gates of the post-freeze RTL, -50.8 ps after repair and -95.3 ps on global routes (TNS -22.0 ns), worst from the data array's move class into the writeback macro (open); on floorplan G4 +14.0 ps after repair and -155.0 ps on global routes (TNS -15.7 ns), worst in the lookup, with the writeback path at -36.2 ps (open); with the port budgets read on the final tree and setup repaired again on a trial global route, -1.5 ps on global routes (TNS -1.7 ps), hold -14.0 ps at FF before the post-route repair (open) | build-phys/e5, r14; build-s5s, r21; build-fp7/g4, r22; build-slice8/s3, r29 |
| Slice detailed route | no violation | 4,574 violations after the second iteration, stopped in the third at 4,343 (open); on the tree of r14, 23,420 after the first, stopped in the second (open); on the post-freeze RTL 22,707, 5,923 and 5,115 after the first three iterations (open); on floorplan G4 22,618 after the first (open); run on, 494 after the fourth and 21 after the tenth, stopped in the eleventh without a database (open); with the tree of r29, 0 after the tenth iteration, not yet read by sign-off (open); rebuilt from an empty folder with the same counts, 0 after the tenth; sign-off's routing, lvs and drc checks find no violation on it (met, without the post-route repair) | build-slice, r13; build-s4, r20; base7, r28; build-fp7/g4, r22; full8, r32; build8, r32; b10s, r35; slice10, r36 |
| Slice sign-off timing, routed | met at SS and FF | setup -157.3 ps at SS, hold -21.5 ps at FF, on int_slice's tree and an unfinished route (open); on the post-freeze RTL setup -94.4 ps at SS and hold -25.8 ps at SS and -15.1 ps at FF on scan inputs, on a route stopped after three iterations with no eco stage (open); on the clean route of r29's tree, setup -46.0 ps at SS (75 endpoints) and hold -10.8 ps at FF (19 endpoints), by sign-off's slack check alone, with no post-route repair (open); the same in a whole sign-off run of the rebuilt route (open); after the eco stage with its full route, setup +20.6 ps at SS and hold +3.6 ps at FF, every slack item met in func and shift, on a route with 1,853 nets on M6 (met on that database, open until a legal route is read) | slice_dirty, r17; slice_record, r20; slice_record7, r28; slack_build8, r32; slice10, r36; slice12, r38 |
| Slice post-route ECO | hold and slew met | hold met at SS and FF, slew pins 170 to 52 at SS, setup -131.4 ps, but the router's markers doubled (open); with unchanged nets held and routed in batches: hold +19.3 ps at SS and +3.8 ps at FF, slew pins 42 at SS and 76 at FF, setup -132.4 ps, 157 markers on the 1,472 rerouted nets against 72 before and 155 new, so the stage fails (open); on build8's clean route, one batch with repair passes: hold +5.6 ps at FF, slew pins 122 and 201 at SS and FF (from 203 and 263), setup -17.8 ps, 1 new marker; with a fanout limit of 40: no new marker, hold +4.9 ps, slew pins 97 and 27, setup -100.9 ps (open); without the limit on the rebuilt route: hold +4.3 ps, slew pins 104 and 205, setup -43.8 ps, 1 new marker (open); with setup repaired by Vt swap and sizing alone and SLVT open, on the route rebuilt once more: setup -1.5 ps at SS, hold +2.9 ps at FF, slew pins 66 and 143 (134 of them scan enable pins), 23 new markers after its first round, and its second round stopped in the global router (open); in one round with the whole block routed again from the repair's guides: 0 markers after six iterations, setup +21.2 ps at SS and hold +3.6 ps at FF by the stage's own extraction, slew pins 27 and 60 at SS and FF, all on the scan enable tree (open) | build-eco, r18; build-eco6/eco_stage, r26; build8, r35; b10s, r35; b11s, r37; b12s, r38 |
| Slice static IR drop | at most 1.0% | 0.88% (VSS), 0.85% (VDD), with ideal supplies on the M5 pins | slice_dirty, r17 |
| Slice power | no limit | 56.3 mW at SS on test=workload, 52.9 mW of it in the SRAM macros (estimate) | slice_dirty, r17 |
| Top placed | placed at 1.136 ns | legal, -53.8 ps (TNS -0.9 ns) against the routed slice's views (open) | build-s4t, r19 |
| Top strip starting utilization | at most 60% | west 23.3%, east 5.8% (55 and 65 um wide); west 24.7%, east 8.3% on 52 and 47 um strips | build-s4t, r19; build-grid, r23 |
| Top aspect | about 2:1 (1.7 to 2.3 by our check) | 2.31 (905.5 x 391.5 um); 2.26 (884.52 x 391.5 um) with 52 and 47 um strips, placed and globally routed only (open) | build-s4t, r19; build-grid, r23 |
| Top clk pin | on the die edge where the clock root stands | half outside the die (GRT-0036); on the north edge at 444.75 um above the root's channel, inside the die, no GRT-0036 | build-s4t, r19; build-grid, r23 |
| Top channels | at most 12 um | 11.988 um between columns, 10.260 um at the centre | build-s4t, r19 |
| Top clock tree, strips against slices | strip leaf latency at the slice's insertion delay | within 5 ps (746.4, 741.9 and 745.1 ps mean arrival); every clock gate's and register tap's group within 706.0 to 731.5 ps and the slices at 717.4 ps on the tree of r24 | build-s4t, r19; build-clk/try3, r24 |
| Top link outputs after the tree (DR15) | 540 ps (rf_out) and 450 ps (ls_out) from the mean arrival | slack +217.0 and +313.4 ps | build-s4t, r19 |
| Top setup after the tree | met at 1.136 ns | -236.8 ps (TNS -59.4 ns, hold +9.7 ps at SS, 4,660 hold buffers) (open); on the post-freeze RTL -187.1 ps (TNS -75.7 ns, hold +9.3 ps, 4,388 hold buffers) (open); with the tree of r24 -192.6 ps (TNS -60.7 ns, hold +9.5 ps, 6,503 hold buffers), on the cross-die trunks (open); with the egress arbiter in one block of the east strip on one clock tap, -212.3 ps after the tree and -109.7 ps on the global route (TNS -1.95 ns), worst on the west strip's ingress (open); with two ingress bypass flags clocked early and hold repaired on M6, -223.8 ps after the tree and -105.1 ps on the global route (TNS -0.49 ns), worst into the rf-side steer clock gate (open); with all six flags early, -175.5 ps on a global route with 3 overflows, worst from rf_in's port register port_data_head into the same gate (open); with hold repaired at SS and FF, -223.8 ps after the tree with hold +10.1 ps at SS and +6.2 ps at FF, global route not finished (open); the same flow on a third machine repeats -226.1 ps after the tree and -241.6 ps on the global route; its worst path has 1,090.3 ps from its launching clock to the steer gate's enable (open) | build-s4t, r19; build-s5t, r21; build-clk/try3, r24; build-top8, r30; build-top8b, r31; build-top9/run1, build-top9, r33; b11t, r33 |
| Top global route | no overflow | 3,715 overflows after 8 rounds, 3,397 of them on M6 under the M8 straps' via stacks, with every M6 track counted (open); 97,467 before the router counted them; 144 (59 on M6) with the slice-relative grid on the 2.26 outline; 1 (on M6, at slice 6's west edge) with the strip's drivers on their pins' rows and the centre-line cuts thinned (open); 0 with the egress arbiter on one tap (build-top8), not yet routed in detail; 3 again on a third machine, two at the west die edge among the ls_in_flit port nets and one on M6 over a slice (open) | build-s5t, r21; build-s4t, r19; build-grid/g14, r23; build-grid7/p1w, r27; build-top8, r30; b11t, r33 |
| Top detailed route and GDS | no violation | one router round, 643,263 markers; GDS streamed with the slice's layout (open) | build-s4t, r19 |
| Top M6 use per slice column (DR10) | at most 70% | 23.6 to 48.6%, on a route that still overflows by 1 (open) | build-grid7/p1w, r27 |
| Flat timing, cross-block paths | met in func and shift at SS and FF | on both routed databases: shift met; func misses at SS (steer to slice -1,025.7 ps, output to east port -806.6 ps) and at FF; hold met everywhere (open); against the tree of r24 on the placement estimate, func misses at SS by up to 122.0 ps (grant to slice) and is met at FF (open) | flat_s4, r19; flat_try3, r24 |
| SLVT share | at most 32% per level | 0% in the slice (LVT and RVT only); 0.29% in the slice (131 of 45,328 cells) after the eco stage's first round, by the stage's count; 1.20% (543 of 45,356) after the stage of r38 | ci-trial 59f5066; b11s, r37; b12s, r38 |
| Top static IR drop | at most 1.5% | 3.36% on VDD and 3.60% on VSS, worst at the slices' supply pins (open); 1.11% and 1.29% (7.0 and 8.1 mV) for the slice-relative grid by our own model, not by sign-off's check, which needs a routed top (open) | top_full, r21; r23 |
| Top port skew | at most 56.8 ps at the port registers | 166.2 ps at SS on a one-round route (open); with the tree of r24, 15.9, 14.8 and 18.6 ps at SS, TT and FF after the tree and 31.4, 34.7 and 37.6 ps on the global route, by OpenSTA, since sign-off reads only a routed database (open); 54.8 ps at SS after the tree on the placement of r27 (open); 55.0 ps after the tree and 58.0 ps on the global route at SS with the arbiter on one tap (open); with early port registers padded, 18.5, 17.5 and 19.9 ps after the tree and 26.9, 15.7 and 11.7 ps on the global route at SS, TT and FF (met by OpenSTA, open until sign-off reads a routed top) | top_full, r21; build-clk/try3, r24; build-grid7/p1, r27; build-top8, r30; build-top8b, r31 |
| ECO at 0.92 GHz | at most 4% changed, 2% moved, SLVT at most 32% per level | slice, Vt swap round on int_dirty at 1.086 ns: 1,028 swaps (2.29%), none moved, SLVT 2.29%, setup -207.3 to -147.3 ps at SS, hold -21.5 ps at FF unchanged, known risk -2.3 to +24.8 ps (open); on build8's clean route the swap and size rounds change 2.96% and move 0.01% (SLVT 2.13%), setup -96.0 to -13.0 ps at SS and hold -10.8 to +5.4 ps at FF by our check, 0 new router markers, known risk +41.3 ps, but sign-off's slack check reads -26.7 ps on 393 endpoints (the rounds read their SDC before the SPEF, now fixed and not rerun), the buffer round stops openroad and the clock round keeps no resize (open); top not started | build-eco6/eco92, r26; build-eco9, r34 |

The top's runs before top_place4 and the slice's runs in build-slice before
r13 were made on the RTL before the request split. Every other figure is on
the frozen RTL. Figures that rest on the SRAM macros (every timing and power
figure) are estimates, since the macros have a typical view only and carry a
10% derate.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD with OpenSTA, Verilator 5 and Icarus Verilog,
KLayout's Python module for pictures, SymbiYosys for the two proofs in
tb/formal/ (run by hand), and Rumur for `make model`, which
`model/model.mk` installs from Debian's packages. `.ci/run` checks for the rest.

## Use

| Command | What it does |
| --- | --- |
| `make check` | the CI test: lock, design and bench on both levels, coverage, mutants, the slice through placement with its checks, sign-off's early check on both levels, and the checks' self-tests |
| `make bench`, `make coverage`, `make mutants` | those sign-off checks alone |
| `make place-slice`, `make place-top` | the flow to placement (stage by stage: synth, floorplan, pdn, scan, place) |
| `make cts-slice`, `groute-slice`, `route-slice` | the slice's clock tree, global route (with its congestion report) and detailed route |
| `make final-slice` | the routed slice with fill, netlist, SPEF for each corner and GDS, as sign-off reads them |
| `make views-slice` | the slice's LEF and its SS, TT and FF timing views, which the top reads (`SLICE_VIEW_STAGE=cts` writes them from the clock tree, before the slice is routed) |
| `make handoff` | both levels' GDS, LEF, Liberty, netlist, SPEF and plain SDC of each mode, with a manifest, in `build/handoff/` (see the flow's README) |
| `make eco92-slice`, `make eco92-top` | the 0.92 GHz timing ECO on a copy of the frozen database under `build/eco92/`, with its change counts (see the flow's README) |
| `make cts-top`, `groute-top`, `final-top` | the top's designed clock tree, its global route with M6 use per slice column, and the later stages |
| `make signoff` | both levels rebuilt to GDS, a whole `signoff run` of each, and the project's own checks (outside CI; it takes hours) |
| `make model` | the Murphi models of the protocol and the slice pipeline (outside CI) |
| `make scan-shift four-state flat-timing targets` | the project's own checks |

Builds go to `build/`, which may be a link to a cache folder. A stage runs again
only when the content of its inputs changes.

## Open items

Every miss stands in [signoff/pending](signoff/pending) with its figure. In
short:

- **Slice detailed route.** On the single data row the logic stands north of
  the row and routes on four layers. Routes stopped within the router's first
  three iterations left about 5,000 markers (base7, r28), and five floorplans
  drawn again from the data flow (E1 and G1 to G4, r22) did not change the
  first iteration's count. Run on, the row's route falls to 494 markers after
  the fourth iteration and to 21 after the tenth, where it stays (full8, r32):
  shorts on M4 on the nets of two write data pins of u_data0, and two clusters of a few
  um in the logic region. That run wrote no database. The route of the
  setup-fixed tree ended with no violation in its tenth iteration (build8,
  r32), and sign-off has not read it yet. The review
  of the candidates found that the global router gives M5 no capacity over the
  macros when M5 is the top layer (FR1 in doc/design_review.rst).
- **Slice timing.** The tree stage now reads the port budgets on the final
  tree and repairs setup again on a trial global route, which takes setup on
  the global route from -95.3 to -1.5 ps (build-slice8/s3, r29). Hold after
  that stage is -14.0 ps at FF and is left to the post-route repair, and the
  registers that no clock gate drives still arrive about 33 ps after the mean.
  The eco stage repairs on the routed database and routes the touched nets
  in one batch, then routes again, in up to four passes, every net that the
  remaining markers name. On build8's clean route it met hold at FF (+5.6
  ps) and left one new marker, but read -17.8 ps of setup after the route and
  122 pins over max slew at SS, 92 of them on scan enable nets; a fanout
  limit of 40 split those nets and ended with no marker but lost setup to
  -100.9 ps in the repeater chains of data nets (r35). The trial without the
  limit, run again on the rebuilt route, read -43.8 ps with one new marker
(b10s, r35). The stage now repairs setup by Vt swap and sizing and routes
the whole block again from its guides, and sign-off's slack check passes
every item on its database (slice12, r38); that database is not legal
(1,853 nets on M6, fill on no supply net) and keeps 27 to 60 slew pins,
and the fixed stage (b12s2) has not been read by sign-off.
- **Top timing, global route and grid.** With the egress arbiter gathered on
  one clock tap, the top's global route has no overflow and setup is -109.7 ps
  at SS, worst from the west strip's ingress into a steer clock gate
  (build-top8, r30). With two of the six ingress bypass flags clocked early
  and the early port registers padded, setup is -105.1 ps, worst from another
  bypass flag into a steer clock gate whose clock comes about 210 ps before
  its registers, and every port register lies within 26.9 ps of the mean on
  the global route (build-top8b, r31). The grid's drop is 1.11% and 1.29% by our own model
  (r23); sign-off's ir check needs a routed top and has not read it. The
  synthesis script's delay target does not reach ABC, since Yosys does not
  replace {D} in a script file (r30), and no level has been synthesized with
  it.
- **Top whole sign-off run** (top_full, on build-s4t's one-round route with
  643,263 router markers): lvs, drc, slack, slew, port skew and IR drop fail on
  that route and that grid (r21). No top has been routed on the new grid.
- **0.92 GHz ECO.** The configurations, the patched SDC, the rounds and the
  change check are in place (``make eco92-slice``, ``eco92-top``). On
  build8's clean route the swap and size rounds ran and routed with no new
  router marker, and the change check passes, but setup still misses at
  1,086 ps (-13.0 ps by our check on the reset input, -26.7 ps on 393
  endpoints by sign-off). The rounds had read the SDC before the SPEF, which
  made their port budgets 13 ps looser than sign-off's. That is fixed but the
  rounds have not run again. The buffer round stops openroad in the global router, and the
  clock round kept none of its 2 resizes (build-eco9, r34). The ECO slice's
  views for the top's ECO have not run.
- **Not done yet:** a clean route of the top, sign-off's IR drop on the
  new grid, a routed top with its balanced port registers, and an ECO that
  meets setup at 1,086 ps. The hand-off of both levels has run once, on the dirty routes
  (build-handoff, r21).

## RTL freeze

The RTL is frozen at commit d6af4c3 (rtl/ and sim/ as they stand there). From
then on an RTL change needs a reason from a report, a review or a failing test,
and its commit names that reason. The freeze rests on these runs:

- bench, 12 runs on both levels, all pass (bench_int2);
- coverage 98.8% of lines and 98.5% of branches (cov_int2);
- mutants 29 of 30 and 19 of 20 (ci-int2 8921b49, the whole CI on a fresh
  clone). The two survivors are the remote request queue's issued flag in
  slice 6, which a proof in tb/formal/ shows changes no output under the
  engine's select and decide timing as modelled from the RTL, and the
  directory way of an ending eviction in slice 3, which
  runs/r08_review_cases.rst argues but does not prove to be harmless.
  The committed proof passes on the RTL with both changes below
  (build/formal/issued_prove_rtl5). On the frozen queue it passes with its
  flit_valid connection removed, since that port came with the first change
  (build/formal/issued_prove_frozen).

Changes made since the freeze, each for a report:

- The input queues' beat registers load on any flit at their inputs while
  their beat is not needed, so the beat gates' enables come from the valid
  pins and registered state through one or two logic cells, against nine
  from the flit decode before (synthesis in build-rtl5 and
  build-rtl5/base_synth). The reason is the 64.8 ps miss of those enables on
  global routes (build-phys/e5) in Slice clock tree timing, section Clock
  gate enables and the RTL. Only the data move of a held data message reads
  the beats, so the ports see no change. The bench passes with the hit
  latency at 11 cycles, and coverage holds (rtl5_slice_c1).
- slice_sent is registered inside the register block ahead of the counter
  gates' enables, so the crossing from the east strip ends on a flop and
  SLICE_OUT_k counts one cycle after the flit passes the east port register,
  as the interface now states. The reason is the 199.8 ps miss of that
  crossing after the top's tree (top_cts4) in Top route on the frozen RTL,
  section slice_sent into the counter gates. The bench reads the counters
  only after its traffic has drained, so none of its checks changed, and both
  levels pass (rtl5_slice, rtl5_top). The top synthesizes to 30,715 cells and
  9,002 flops, against 30,591 and 8,994 (build-rtl5, build-rtl5/base_synth).

With both changes the mutant runs keep the frozen RTL's figures and
survivors, 26 of 30 and 19 of 20 in the slice's own run (rtl5_mut_slice) and
29 of 30 and 19 of 20 in the top's (rtl5_mut_top).

Known weaknesses of the frozen RTL:

- The top's per-link request buffer is in order, so one slice with no free
  socket slot holds socket requests to every slice behind it. The workload
  still gives 1,000 flits per 1,000 cycles, but a variant of it lost 4 flits in
  its window.
- Each slice queue holds at most one data message, which rests on the top's
  credit rule. A simulation assertion in the queue guards it.
- The egress scheduler's tie-break between two outputs is fair by argument
  only.
- The slice's ceiling of 8,000 flops leaves about 570 to spare once the third
  egress staging register is in (about 7,430 flops).
- A relayed Data in a slice waits as long as a MemWr of the same slice has no
  ls_out request credit, because both need the one staging register, so a
  response can wait on a request credit of another output. No stated rule is
  broken, and it was found while writing the tests of r16, not measured.
- Some phases of r16 reach their mutants through the home table's entry
  numbers and the order in which free ways are taken, and would stop reaching
  them if that allocation order changed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | our simulation models of the three SRAM macros |
| tb/ | the self-checking testbench and its reference model |
| model/ | Murphi models of the protocol and the slice pipeline |
| flow/ | Yosys and OpenROAD scripts by stage, settings by level, constraints by mode |
| scripts/ | the project's own checks (floorplan and scan targets, scan shift, four-state reset, flat timing, targets), and a summary of a LEF's pins by edge and layer |
| signoff/ | sign-off configurations, the locked limits, and the pending list |
| designs/ | the design files that sign-off reads |
| doc/ | plan (specification), interface, cross-die timing budget, design review, integration notes |
| runs/ | run records and the table of runs |
| tests/cases/ | bad inputs on which each own check must fail |

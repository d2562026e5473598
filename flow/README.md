# Physical flow

Irkutsk-RDC is built in ASAP7 at two levels: the hardened slice `rdc_slice`, placed eight times, and the top `rdc_top`. Both go through the same stages, written as one Yosys or OpenROAD Tcl script per stage and driven by `flow/flow.mk`. Each stage reads the database of the stage before it and writes its own under `build/<level>/`.

## Stages

| Stage | Script | Reads | Writes |
| --- | --- | --- | --- |
| synth | `scripts/synth.tcl` (Yosys) | RTL files of `designs/<level>.json` | `synth.v`, `reports/synth_stat.txt` |
| floorplan | `scripts/floorplan.tcl`, `floorplan_<level>.tcl` | `synth.v` | `floorplan.odb` |
| pdn | `scripts/pdn.tcl`, `pdn_<level>.tcl` | `floorplan.odb` | `pdn.odb` |
| scan | `scripts/scan.tcl` | `pdn.odb` | `scan.odb` |
| place | `scripts/place.tcl`, `scan_stitch.tcl` | `scan.odb` | `placed.odb`, `reports/placed.png` |
| cts | `scripts/cts.tcl`, `corners.tcl` | `placed.odb` | `cts.odb`, `reports/cts.txt` |
| groute | `scripts/groute.tcl` | `cts.odb` | `groute.odb`, `reports/groute.txt` |
| droute | `scripts/droute.tcl` | `groute.odb` | `routed.odb`, `reports/droute.txt` |
| eco | `scripts/eco.tcl`, `eco_route.tcl`, `eco_extract.tcl`, `eco_markers.py` | `routed.odb`, `reports/droute_drc.rpt` | `eco.odb`, `reports/eco_before.txt`, `reports/eco_after.txt`, `reports/eco.txt`, `reports/eco_markers.txt` |
| eco_vt | `scripts/eco_vt.tcl` | `eco.odb`, `eco_after_SS.spef`, `eco_after_FF.spef` | `eco_vt.odb`, `reports/eco_vt.txt` |
| final | `scripts/final.tcl`, `extract.tcl` | `eco_vt.odb` at the slice (`routed.odb` with `SLICE_ECO=0`), `routed.odb` at the top | `final.odb`, `final.def`, `final.v`, `final_SS.spef`, `final_TT.spef`, `final_FF.spef`, `reports/final.png` |
| gds | `scripts/gds.py` (KLayout) | `final.def` | `final.gds` |
| views | `scripts/abstract.tcl` | `final.odb` | `views/<level>.lef`, `views/<level>_SS.lib`, `views/<level>_TT.lib`, `views/<level>_FF.lib` |
| sdc | `scripts/handoff_sdc.tcl`, `handoff_sdc_check.tcl` | `final.odb`, `final.v` | `final.func.sdc`, `final.shift.sdc` |

A stage runs again only when the content of something it reads has changed. Its key file (`build/<level>/.<stage>.key`) holds a hash of its scripts, its RTL or input database, `settings/common.tcl`, and the sections of `settings/<level>.tcl` up to its own. The key is rewritten only when the hash changes, and make compares dates against the key alone.

Common targets:

| Target | Result |
| --- | --- |
| `make synth-slice`, `synth-top` | netlist and cell count |
| `make floorplan-slice`, `pdn-slice`, `scan-slice`, `place-slice` | the slice up to that stage |
| `make place-top` | the top, with the slice views written first |
| `make cts-slice`, `groute-slice`, `route-slice` | the slice's clock tree, global route and detailed route |
| `make eco-slice` | the slice's post-route repair and its incremental route |
| `make final-slice` | the routed slice with fill, its netlist, SPEF for each corner and the GDS |
| `make views-slice` | the LEF and the SS, TT and FF timing views that the top reads |
| `make views-top` | the top's LEF and timing views |
| `make sdc-slice`, `sdc-top` | each level's SDC of both modes, written back as plain SDC |
| `make handoff` | the hand-off views of both levels, see below |
| `make eco92-slice`, `eco92-top` | the 0.92 GHz timing ECO of each level on a copy under `build/eco92/`, with its change counts, see below |
| `make eco-check-selftest` | the ECO change check must reject a database over each limit |
| `make handoff-selftest` | the bad cases of the hand-off checks must fail |
| `make ci-flow` | the slice through placement, then the checks below |
| `make check-floorplan` | `scripts/check_floorplan.tcl` on both placed levels |
| `make check-floorplan-selftest` | the committed bad cases in `tests/cases/` must fail |

`THREADS` (default 4) is passed to `openroad -threads`. `FLOW_BUILD` moves the build folder and `DESIGNS` the design files. `SLICE_FLOORPLAN` chooses the slice floorplan in place of the setting `slice_floorplan` (below), and enters the key of every stage after synthesis.

## Synthesis

The RTL is read with `read_slang`. The three SRAM macros are black boxes at both levels, and the top also takes `rdc_slice` as a black box, without its parameter. Cells are mapped to LVT and RVT only, with LVT named first so that it gives the flops and ties. SLVT stays out until the ECO. Flops map to DFFHQN, because DFFHQx4 has no scan twin, and `splitnets` with `rename -wire` runs first so that registers keep their names. Adders are left to ABC, whose script maps for delay at the 1,136 ps period.

## Floorplan

The slice is drawn R0, with the top's centre channel to the north. Its outline, 186.84 x 184.95 um, is the one that the top's floorplan holds. The setting `slice_floorplan` chooses between the single data row below (`row`, the default) and the candidates of r22 (`g2`, `g3` and `g4`), which are described after it.

- The width is set by a 12 um feed gap at the west edge and the data row of four facing pairs of 2 x 16.72 + 10 um, 185.76 um in all.
- The height comes from the netlist: standard cells and macros over 53%, divided by the width and rounded up to the row. It is capped at the whole rows that keep the die within the outline goal of 34,600 um2 (`die_area_max`), which the mended RTL's cells reach: 681 rows, a core of 183.87 um and about 54% at the floorplan.
- The data row stands 12 um above the core edge and flush with the east edge. Each pair faces the 10 um channel between them. The macros are flipped north to south (R180 on the left and MX on the right, in place of MY and R0), because the read data pins of fakeram_256x128 lie at the south end of its pin edge, from 0 to 37 um, and the write data pins from 39 to 76 um. Flipped, read data leaves each channel north and write data enters it from the south, so that the two groups do not cross in the channel.
- The five 128x64 macros and the two-port macro stand in three back-to-back groups along the north edge, with their pins turned outward into the logic region.
- The write bus (256 nets, each loading one macro of every pair) comes down the feed gap and runs east in the south band under the row, so that it enters every channel from the south. Each net is buffered above the head of the gap (BUFx6f), at its foot (BUFx12f) and at the south mouth of each channel (BUFx4f, one for each macro pin). These buffers are placed and fixed by the floorplan, off the tap columns, and they and their nets are dont-touch, since a repair buffer between them would follow a Steiner tree across the macros.
- Soft blockages keep global placement out of the feed gap, the south band, the pin channels and an 8 um band above the row, where the read data of all four channels turn. Repair and legalization may still use them.
- Every macro stands where its pin centres lie on the M4 tracks. The pins are on a 0.288 um pitch from the master's origin, and a row origin chosen by the row grid alone put them a quarter track off, where the detailed router found no way into the data macros' pins (DRT-0255).
- Every macro has a 2 um halo, which also cuts the rows. Taps go every 25 um, and every cut row keeps a tap at each end.
- Inputs are on the west edge and outputs on the east edge, on M4 and M2, in the north 60% of each edge and above the data row, four tracks apart.

The candidates of r22 keep the outline, the pins, the halos, the pin tracks and the data row's height, and differ as follows:

- Each pair holds one half of two ways, so the two macros of a pair take the same write data and a write net lands on both of them at one height across the channel. In `g2` and `g3` the pairs are {u_data0, u_data2}, {u_data1, u_data3}, {u_data4, u_data6} and {u_data5, u_data7} from west to east. In `g4` the two pairs of one half stand side by side ({u_data0, u_data2}, {u_data4, u_data6}, {u_data1, u_data3}, {u_data5, u_data7}), because each bit of the way select takes the same half of all four ways.
- The write bus (256 nets, each reaching the two pairs of its half) comes down over the macros on M5, which the macros leave free. Each net is buffered just above the read band at its head (BUFx6f), in the south band at its foot (BUFx12f), and at the south mouth of each of its two channels (BUFx4f, one for both macros of the pair). Head and foot stand in a 20 um column over the backs of the pairs between the net's two channels. The nets and buffers are dont-touch as on the row floorplan, and so is the net into each head, because the placer's rebuffering stops with RSZ-3006 on a net whose only load is a dont-touch buffer.
- The data row stays flush with the east edge. Its channels are 10 um wide in `g2` and `g3`, which leaves a 12 um strip at the west, and 12 um wide in `g4`, which leaves 4 um. The strip is open to placement, and no soft blockage covers it.
- The north row holds the directory macros, the writeback buffer, the holder and the tags. In `g2` they stand as {u_directory0, u_directory1}, {u_writeback_data}, {u_holder, u_tag0}, {u_tag1}, a group of two back to back with its pins outward and a single macro with its pins towards the middle. In `g3` and `g4` the writeback buffer comes first, and each of the six macros stands alone with its pins to the east, so that no gap between them takes two pin edges and the gap at the west edge is left to the input pins.

Only `g4` has reached a global route without overflow. The first iteration of its detailed route left 22,618 markers against 22,707 on the row, and its global route misses setup by 155 ps, so `row` stays the default (r22).

An east array of two rows of facing pairs (candidate E1 in r22) was tried and dropped. The two 84 um rows leave a 15 um band between them as the only way past the array on M2 and M4, and 600 to 1,100 of the placed nets had to cross it to reach the channels and the east ports.

The top holds the slices in two rows of four, south R0 and north MX. Its width is a 52 um west strip, four slices at a pitch of the slice width plus 12 um, and a 47 um east strip, which gives a die of 884.52 x 391.5 um (aspect 2.26). Each strip is as wide as the vertical wires across its worst row need at 70% of the M3, M5 and M7 tracks. `scripts/strip_load.tcl` counts them on the guides of a global route that sees every M6 track (r23). The plan's 25 and 15 um strips overfilled, and the 55 and 65 um of r19 were set while the router saw half of M6 over the slices. The height is two slices and the centre channel, with 5.4 um at the north and south edges for the register and scan pins. The rows of slices stand where the slices' M4 pins meet the top's M4 tracks, 6.48 um and 201.15 um from the south edge, which leaves a 10.26 um centre channel. The local-socket link uses the south half of the west and east edges and the remote-fabric link the north half, each with its own credits. The register port, clock, reset and scan inputs are on the north edge and the scan outputs on the south edge. The clk pin stands above the channel between the second and third slice columns, where the clock tree's root buffer is placed, on an M7 track and wholly inside the die.

## Placement

Global placement of the slice is timing driven and routability driven, with one timing round at 30% overflow, because each round rebuffers the whole netlist (about six minutes at 45,000 cells). The scan chains are stitched next, then the ports are buffered, repair_design fixes slew and capacitance, and repair_timing works on the worst setup paths before detailed placement. `scan_en` is freed from its case analysis for port buffering and repair only, since neither touches a constant net and its tree reaches every scan flop. Timing is reported in func mode at SS with the derates of the SDC and ideal clocks.

The top differs in four settings, because 89% of its core is covered by the slices:

- The placer's own grid of 1,024 bins a side diverged (overflow rising from 0.4 to 0.75). 128 bins a side converge.
- Routability-driven placement kept reverting to its snapshot and is off. Congestion at the top is judged at global route.
- The timing-driven round stopped with RSZ-2008 (wire step options empty) in its rebuffering, so the top is placed by wire length and repaired afterwards.
- The density is 0.40. The strips hold about a fifth of their area in cells, and at 0.70 the west strip's logic stood in a block at 70% beside the centre channel, with the strip's north and south thirds empty and its east edge overflowing at global route (r27).
- After global placement the egress arbiter's registers, with the logic whose outputs reach only them, are gathered into one block of the east strip at 20% of its area (`place_cluster_density`), about 44 x 46 um, and clocked from one leaf tap (r30). At 35% the block was 34.6 um a side, and with the selects and repair buffers placed over it it held 43% of its area in cells between y = 210 and 240 um, where b17u's detailed route left 1,935 of its 1,986 markers after 12 iterations, on M2 to M5 (r44). Under the same global route the block at 35% (b19b) ended 38.8 ps worse than at 20% (b19a), with 933 hold buffers against 1 (r46).

After electrical repair, every cell in the west strip that drives slice inputs moves onto the mean row of the pins that it drives, and the legalizer finds it a site nearby. Each trunk then leaves the strip straight east on its pins' rows, and its turn north or south is made on the driver's input, inside the strip. Left where wire length put them, 918 of the 1,474 drivers of the west column's inputs stood more than 20 um from their pins' rows, in a band beside the centre channel (r27).

## Clock tree

The cts, groute, droute and final stages read both corners, SS and FF, each with its own Liberty, and the SRAM macros' typical view in both. The views stage reads one corner a session. Clock wires are estimated on M5 (`set_wire_rc -clock -layer M5`), where the tree is routed, in place of the platform's figure.

The slice builds its own tree from its clk pin, with a BUFx12f root and BUFx4f, BUFx8 and BUFx12f buffers in clusters of 20 sinks within 50 um. The tree builder would give the macros a branch of their own, which arrives apart from the registers and makes every macro input need hold buffers. Their clock pins are therefore taken off before the tree and hung on the register tree after it:

- Each macro clock pin gets a buffer of its own, of the same size as the leaf buffers (BUFx8 in build-slice), placed beside the ungated leaf buffer nearest to the macro and fed from the net one level above that leaf buffer. The long wire to the macro (up to 130 um to the data row) is then on the macro's own net, not on a net of the register tree.
- A macro clocked more than 15 ps after the registers' mean at SS moves one level up the tree. One clocked more than 15 ps before it gets BUFx2 delay buffers ahead of its own, one a round.
- A buffer that moves up stays beside its leaf, so its wire then hangs on the tree net above. On base7 seven such wires on the trunk of the ungated registers made those 746 registers about 33 ps late (r29). Moving the buffer beside its new driver made it later with every move (s2, r29), so the tree keeps this cost for now.

The tree builder balances the branches behind the 74 clock gates only coarsely. Every branch whose registers arrive more than 10 ps before the mean as built gets BUFx2 delay buffers ahead of its clock gate. Late branches are left as built.

The SDC is read again with `::clock_tree_built` set, so that port budgets count from the register nearest the mean arrival, once after the tree and once more on the final tree before repair, each time after the tree's nets are estimated. Read only once, before the branch and macro steps, the reference register came 55.6 ps late on base7, and repair worked on budgets that no later stage reads (r29). Repair follows on placement estimates: repair_design, setup repair on the worst path of each endpoint (20 passes, since a share of the TNS ran for over ten minutes) and a second pass on every violating endpoint, both with a 60 ps margin. The stage then routes a trial global route with the layer settings of the global route stage, and in the router's incremental mode repairs setup again on its estimates with a 15 ps margin, and hold at both corners with a 6 ps margin. Placement estimates read the long select and write bus nets up to 120 ps faster than the global route does. On the route's estimates hold repair stops early and leaves hold unmet (s3, r29). The global route stage routes again from the start. Every legalization of the stage keeps the placement stage's padding, which the session holds and the database does not. `reports/cts.txt` gives the port budgets' reference register, the ungated registers' offset, the macro clock offsets, the delay and hold buffers and the slack at each corner, on the trial route too.

## Routing

The groute stage routes the slice after the tree with 50 congestion iterations and fails on any overflow. Clock nets are routed on M4 and M5, where their wires were estimated. The layer adjustments are set per layer in this stage (0.35 on M2 and M3, 0.05 on M4 and M5), because every cell pin is reached on M2 and M3 and the flat 0.25 of `load.tcl` left M2 the most loaded layer in the logic region and M5 a fifth used. Its report gives the overflow in each data pin channel and, on the row floorplan, in the feed gap. It does not repair timing. Hold repair on the parasitics of the global routes reroutes each buffer incrementally and showed no progress on 617 endpoints in five minutes, so the slack that it reports is the last before detailed routing.

At the top the groute stage routes signals on M2 to M7 with 24 rounds against overflow. Every V5 and V6 cut of the grid's stacks carries an M6 patch 54 nm tall, which is wide metal and needs 72 nm to a wire, so no signal passes on the patch's track or the two beside it. The router counts none of these patches, so the stage puts an obstruction over each run of blocked tracks, in the west strip, across the slice columns and in the east strip, for the route alone, and removes them before the database is written. Without them the router placed 16% of its M6 guides in those rows and the detailed route ended its first pass with 19,998 M6 spacing faults (b16u, r44). With eight rounds the first route left 78 to 131 single-track overflows on M6, most of them in one row over column 2 (b17u, b18a); with 24 it ends with none (b19a, b19b, r46). After the route the stage repairs design rules, setup at every violating endpoint and hold at a 10 ps margin on the route's parasitics, legalizes, and routes the changed nets in the router's incremental mode, in `groute_repair_rounds` rounds (1). The legalization sets no padding: with the placement stage's padding it moved 12,476 um of cells on b18a, against 1,747 um on b17v without (r45). The incremental router reroutes the nets near every overflow after each inserted buffer. That took b17u's 78 overflows to 8, but with b18a's 131 repair_design spent 46 minutes in that search without ending, so the router is told to allow congestion when the first route left more than `groute_repair_congestion_limit` (80) overflows. With congestion allowed, b18a's repair rounds kept 163 overflows and lost 35.9 ps of hold at FF on their incremental route (r45). On b19a, whose first route ended clean, the repair took setup from -82.0 ps to -13.7 ps with hold at +9.6 ps at FF and no overflow (r46). It fails on more overflow than `groute_overflow_limit` allows, which the detailed route must then clear, and on M6 use over a slice column above 70% of the real tracks (DR10), which it measures from the guides. For the route every via but VIA67 is marked as a default via, because the router otherwise halves the capacity of M6 over every slice, whose abstract blocks M5. It also fails if M6 then counts under 95% of the resource of M7, less the tracks taken out under the stacks. The router assigns layers by resistance for the 10% most critical nets (`groute_critical_nets`), which left the overflow as it was and gained 25 to 36 ps of setup and 32 to 60 ps of hold on the same trees (r27). The stage reads the SS and FF corners and reports setup and hold at both, before and after the repair, on the guides' parasitics.

The droute stage runs check_antennas (the ASAP7 technology LEF states no antenna rules, so it finds nothing) and detailed_route up to 64 iterations. The top's stage fails on any violation that remains. The slice's passes up to `droute_markers_to_eco` (8) markers on to the eco stage, whose full route replaces every wire and whose last round must end with none. b15s's route kept 2 markers beside a data macro pin for 20 iterations, and routing their net again on the routed block made the router rework hundreds of nets (r41).

The eco stage repairs the routed database and routes the changes incrementally. It reads both corners with extracted parasitics, and reports setup and hold WNS and TNS, the violating endpoints, the pins over max slew and max capacitance at each corner, and the router's markers, before (`reports/eco_before.txt`) and after (`reports/eco_after.txt`).

- Extraction rewrites every wire and drops the router's patches, so it runs in an openroad session of its own (`eco_extract.tcl`) on a copy of the database, and the stage reads back the SPEF of each corner. The stage's own database is never extracted.
- The resizer re-estimates the nets that it changes from placement, and the SPEF stays on every other net. Estimates from the global route stopped repair_design with RSZ-0074, since the guides of a detailed route do not reach every pin.
- repair_design fixes slew and capacitance, repair_timing works on the worst setup endpoint at SS for at most 10 passes, and hold repair runs last at both corners with the margin of the clock tree stage. An endpoint that hold repair leaves (RSZ-0064) gets a BUFx2 RVT ahead of it, if it has 20 ps of setup slack.
- A changed master counts as a swap when its size and its shapes on the routing and cut layers equal the old master's. The Vt flavours of an ASAP7 cell differ only in their implant layers, so a Vt swap keeps its wires. Any other new master is a resize.
- Every cell whose footprint is unchanged is locked during detailed placement, so only new and resized cells move.
- repair_timing can destroy the wires of the nets of a cell that it changes, a Vt swap's too, and `global_route -end_incremental` destroys those of every net that its callbacks marked. Every wire is therefore copied into its net's global wire before repair and again before the global route, and a net whose pins and cells kept their shapes and places gets its copy back after each. On int_dirty's repair this gave 1,192 wires back after the global route, and 1,472 nets were left to route (build-eco6).
- Between `global_route -start_incremental` and `-end_incremental`, the wires of every net whose pins changed or whose cells were added, resized or moved are destroyed. detailed_route then routes those nets.
- The stage runs in three steps, so that the router has the memory to itself. `eco.tcl` repairs and writes its database to DEF, its guides and the list of touched nets. `eco_held.py route` then routes the touched nets with every other routed net held. For each batch, `eco_held.py` turns the regular wiring of every routed net outside the batch into rectangles and vias as odb draws them (half the width beyond each point unless the point gives its own extension, the non-default rule's width unless the segment is tapered, RECT patches from their point). A scratch session (`eco_held.tcl`) reads the DEF, makes those nets special nets whose wires are those shapes as special wires, sets the touched nets of later batches aside as special nets without wires, reads the guides and routes the batch. The batch's wiring is spliced into the DEF that the next batch reads, and `eco_splice.tcl` writes the database from the last one. On build8, batches of 200 nets left 74 markers, so all touched nets now go in one batch (`eco_held_batch` in `flow.mk`, 2,000) for six iterations (`ECO_ROUTE_ITERATIONS`, 0 to 5). The seventh iteration works on stubborn tiles with larger windows, and on 743 nets it passed 36 GB. A held wire cannot give way, so a cell placed where fill stood, under a held net's M2 wire, ends its route with a short to that net at its pin. Up to three further passes therefore follow (`ECO_ROUTE_PASSES`, 4 in all): every signal net that a marker names, held or routed, clock nets included, loses its wires and is routed again while the rest stay held (r35). Names are compared without the DEF's escapes. `eco_after.tcl` reads that database and reports. One batch of 743 nets peaked at 15.7 GB at eight threads.
- detailed_route can stop with DRT-1231 (a pin without an access point) on a net that was not touched. The error carries only its code, so the scratch session reads the pins from the route's own log (`reports/<prefix>_route_N.log`), destroys their nets' wires as well and routes again, up to four times.
- `eco_markers.py` then compares the router's markers with those of `reports/droute_drc.rpt`. A marker is old when one of the same rule and layer lay within 0.1 um of it before the ECO, and new otherwise. The report also counts markers on the touched nets and within 2 um of their pins, before and after. The router takes the held nets as fixed and reports no marker between two of them, so only the counts on the touched nets compare before and after. The last round fails on any marker, new or passed on by the droute stage, and a round before it on any new marker; each keeps its database as `eco_violations.odb`.
- The eco_vt stage swaps Vt alone on `eco.odb`, on the eco stage's extraction after its route: repair_timing with Vt swaps and a 15 ps margin, then the SLVT twin for the driver of any pin still over max slew, and for the driver of any register clock pin within 3 ps of sign-off's 60 ps clock slew limit at TT. The typical corner is loaded for that step alone, on the same unscaled extraction. ASAP7's flavours share footprints and pins, so nothing moves. A swap destroys its cell's wires, so every wire is copied first and given back, and the stage fails if the number of routed nets changes or a cell changes other than by its Vt.
- The slice's final stage reads `eco_vt.odb`. `make final-slice SLICE_ECO=0` reads `routed.odb` instead, for a trial on an unfinished route.

A plain incremental route on the slice's database passed 7.8 GB at three threads within five minutes of its first iteration, with and without `MALLOC_ARENA_MAX=2` and with every other net's wires FIXED, and the whole iteration took 20.7 GB at four threads (r18, r26). With the untouched nets held, 40 rerouted nets took 6.2 minutes at 3.5 GB. The DEF round trip keeps the supply wiring and the connectivity as `scripts/eco_check.tcl` compares them, but odb's own data that DEF does not carry (guides, access points, properties) is not kept.

The final stage places filler cells, writes `final.odb`, `final.def` and `final.v`, and extracts the design once with the kit's rules, unscaled, into `final_SS.spef`, which is copied to `final_TT.spef` and `final_FF.spef` (`extract.tcl`). We use this one RC model everywhere: in the eco stage, the ECO rounds and their change check, flat timing, the timing views and the hand-off. Sign-off extracts every corner with the same unscaled rules, so the views that the top is timed against agree with the slice that sign-off judges. The kit gives no temperature dependence for its wires, so the higher wire resistance of the slow corner (100 C) is not modelled, and every slack in this flow and in sign-off shares that weakness. `scripts/spef_corners.py` then fails the stage unless each corner's SPEF exists, names the block, closes every net with `*END`, holds one net for each signal net of the database that has wires, is no older than the extraction and holds the same parasitics as the others. Nets that share their name with an instance (the write bus buffers of the floorplan) are renamed first, because the SPEF reader takes their nodes for that instance's pins and drops their parasitics. The SS and FF files are read with `read_spef -corner` for the final timing report. The database is written before extraction, which drops the detailed router's patches.

The gds stage streams `final.def` with KLayout and the platform's `.lyt`, giving every LEF by its absolute path, since the `.lyt` finds its LEFs from the DEF's folder and a DEF streamed from elsewhere loses its vias with a warning only. The LVT and RVT cell layouts are merged. The SRAM macros have no layout in the kit and stay empty cells.

The views stage writes each level's LEF abstract and one Liberty timing view for each corner, each corner in an openroad session of its own, from the SDC without `set_driving_cell` and with the extracted SPEF of that corner. With several corners loaded, every view gets the slow clock-to-output, and `write_timing_model` counts the clock port's driving cell into every arc. `make views-slice SLICE_VIEW_STAGE=cts` writes earlier views from the clock tree stage, on estimated parasitics, so that the top can start before the slice is routed. Their clock latency comes from estimates, not from the routed tree. The top's views are written from its final database only, and read the slice's view of the same corner.

## Hand-off

`make handoff` gathers the views that chip integration needs for each level in `build/handoff/<level>/`:

| File | Content | Stage |
| --- | --- | --- |
| `<level>.gds` | layout, with the cell layouts of every Vt merged and, at the top, the slice's own GDS | gds |
| `<level>.lef` | abstract with the pins and the obstructions of every layer in use | views |
| `<level>_SS.lib`, `<level>_TT.lib`, `<level>_FF.lib` | timing model of each corner, from that corner's SPEF | views |
| `<level>.v` | netlist without filler cells | final |
| `<level>_SS.spef`, `<level>_TT.spef`, `<level>_FF.spef` | extracted parasitics, one unscaled extraction under each corner's name | final |
| `<level>.func.sdc`, `<level>.shift.sdc` | constraints of each mode as plain SDC | sdc |
| `manifest.txt` | size and SHA-256 of every file above, and the commit that they were built from | `scripts/handoff.py` |

The target depends on the outputs of those stages, so their keys decide what is rebuilt, and a hand-off whose stages are current only copies the files. `scripts/handoff.py` copies them under their hand-off names and fails on a file that is missing or empty, and the manifest is written only when every file is in place. The manifest marks a commit "with local changes" when the work tree differed from it.

The project's SDC files are Tcl, which set the period and scan enable of a mode and count port budgets from the clock arrival measured by the sign-off's helper, so they are not handed over. The sdc stage reads the final database with the Liberty and SPEF of the SS and FF corners, then the mode's SDC with the clock tree marked as built, and writes the result with `write_sdc`. The written file has numbers in place of the Tcl, a propagated clock, and a `-reference_pin` on the register whose clock arrival is nearest the mean, taken from the extracted tree. Times are in ps and capacitances in fF, as in the kit's Liberty, since `write_sdc` writes no units. A plain sta session then reads the file on `final.v`, with the same corners, and fails on any line that is not a plain SDC command, on a bracket that is not an object query, and on any name that the netlist does not hold. Only then does the file take its name. The top's SDC derates the slice's view by the common 5% only, so its written file holds no line for the slice's view. The register can differ between the modes. On the routed slice of build, copied to build-handoff, it was `job_target[4]$_DFFE_PP_` in shift and `u_egress.rf_forward_slots[78]$_DFF_P_` in func, and each mode took under two minutes and 1.8 GB in openroad and 10 s in sta.

The timing views are written without the SDC's driving cell, so the integrator's own drive applies at every port. The SRAM macros have no layout in the kit and stay empty cells in the GDS, and sign-off takes them as black boxes, so a DRC or LVS of the chip must take them as black boxes too. Their timing in the views comes from the kit's typical view under the 10% derate of the SDC.

## Timing ECO at 0.92 GHz

The ECO raises the clock from 1,136 to 1,086 ps on the routed databases, which stay frozen. It works on copies under `build/eco92/<level>/`, so make still rebuilds the 0.88 GHz databases from the same RTL, scripts and constraints. The specification's limits are in `signoff/rdc_slice_eco.limits.toml` and `signoff/rdc_top_eco.limits.toml`, and the configurations that include them are `signoff/rdc_slice_eco.toml` and `signoff/rdc_top_eco.toml`.

- **Start.** `ECO92_START_<level>` names the frozen database (default `build/<level>/final.odb`) and `ECO92_MARKERS_<level>` the router's marker report of its route (the slice's is its eco stage's full route, `reports/eco_route_drc.rpt`, whose wires its final database carries). The [frozen] table of each configuration names the same file through `[vars]`, so `-D frozen_slice=PATH` points sign-off at the signed-off database once it exists.
- **Constraints.** `eco/constraints.patch` is applied to a copy of `flow/constraints/` in `build/eco92/constraints/`. It changes the func period to 1,086 ps, the top's three bounds of one core period to 1,086 ps, and the top's func and shift files to read the patched shared file, so the bounds are 1,086 ps in both modes and sign-off's shift mode reads the patched copy too. Port budgets stay in ps, and the shift period stays at 10 ns. The slice's SDC sets no bound, so its shift file is read as frozen.
- **Rounds.** `eco/round.tcl` runs once for each name in `ECO92_ROUNDS` (default `swap size buffer clock`), each round on the database of the round before and each a make target of its own (`round_<name>.odb`). A round reads SLVT beside LVT and RVT, extracts once in a session of its own and reads the SPEF at both corners, holds the clock tree cells and macros with dont_touch, repairs setup at SS with one lever, legalizes with every unchanged footprint locked, and routes what it changed in held batches as the eco stage does (`eco/round.tcl`, `eco_held.py route`, `eco/round_after.tcl`). The levers are Vt swaps (`swap`), sizing and pin swaps (`size`), and buffering, load splitting and gate cloning (`buffer`). The `clock` round resizes leaf clock buffers (`clkbuf_leaf_*`), the one change that the frozen clock tree allows, by one step of BUFx4f, 6f, 8, 10, 12f and 16f: down where the leaf's registers capture a failing path and launch with room to spare, up in the reverse case. Each resize is timed at once and kept only if it lowers TNS at SS, leaves hold at FF no worse and adds no slew or capacitance violation. On base7's clock-tree database with placement parasitics it kept 3 of 5 resizes, all up to BUFx10, and took TNS from -0.08 to -0.03 ns (eco/clock_round.tcl alone, outside a round, with no new estimate of the resized nets after each swap). Inside a round it releases each leaf's dont_touch for its own resize, since swapMaster refuses a dont_touch instance (ODB-0368). On the size round's database of build-eco9 it tried 2 leaves and kept none (r34). Hold repair runs in the rounds that route anyway. A round keeps and gives back the wires of unchanged nets as the eco stage does (Routing, above), so the swap round has nothing to route. Without the global router's incremental mode, its callbacks stop repair_timing with a segmentation fault, so every round starts it. A round fails when SLVT passes 32% of the level's cells or when its route adds a router marker.
- **Figures.** Each round writes `reports/round_<name>.txt`: setup WNS and TNS at SS and hold WNS at FF before the round, after repair on estimated parasitics for the changed nets, and after its own extraction, the slack of the specification's known risk (below), and the cells added, removed, resized, swapped and moved.
- **Full route.** The rounds' held routes left 27 corner spacing faults on M2 and M3 between touched and held nets, which the router did not see against the held nets' special wires and sign-off's routing check found (slice_eco16, r42). After the rounds the repaired block is therefore written to DEF with its guides (`eco/full_route.tcl`) and routed again in full from them by the eco stage's `eco_full_route.tcl`, which must end with no marker. Rounds named in `ECO92_FINAL_ROUNDS` (default `vt`, a Vt-only round like `swap`) then work on the routed database without routing. The rounds repair setup to a margin of 3 ps (`eco_round_setup_margin`), since sign-off read -0.1 ps on an input port path where a round's own extraction read +0.5 ps.
- **Final.** `eco/final.tcl` adds the power grid's global connection rules again when the database holds none, since a round that routes reads its database back from DEF and its fill and new cells would join no supply (770,348 supply pins in slice_eco16), and places fill of all three Vt, writes `final.odb`, `final.def` and `final.v` and extracts and checks its SPEFs as the final stage does. The GDS merges the SLVT cell layouts too.
- **Change check.** `scripts/eco_check.tcl` reads the frozen and the ECO databases and counts, over the frozen level's instances without fill and taps, the cells added, removed, resized (another cell) and swapped (the same cell in another Vt), and the start cells moved. It fails over 4% changed, 2% moved or 32% SLVT, on a moved macro, on supply wiring that differs, and on a signal net without wires once the frozen database is routed. With `ECO_TIMING=1` it reads the ECO's SDC, extracts as sign-off does, and reports setup WNS and TNS at SS and hold WNS at FF in func, and the known risk. `make eco-check-selftest` builds four small databases from `tests/cases/eco_check_small.v` (`scripts/eco_check_case.tcl`) and must see the check pass one of them and reject the others with the lines in `tests/cases/eco_check_*.expect`.

The known risk is the loop from the pending-request buffer and the writeback table through the match and the decision back into their entries (Irkutsk-RDC plan, section Slice). The match results are captured in registers that synthesis names after the slice's nets (`prb_*`, `u_engine.wb_*`). `eco/risk.tcl` reports the worst setup path that starts at one of these registers or at an entry of either block, and ends at one of them or at an entry's clock gate.

Not written yet: the small legal moves round, the ECO slice's timing views that the top's ECO must read, and the views and SDC stages of the ECO databases.

## Power grid

The slice has M1 and M2 rails and M5 straps of 0.12 um at a 5.4 um pitch, which are also its supply pins. The SRAMs' M4 supply bars join the M5 straps through a macro grid.

The top feeds each slice from its own M8 straps, placed from the slice's edges, so that both rows see the same pattern:

- A VDD and VSS pair of 1.4 um straps stands at each edge of the slice, where its M5 pin straps end. The outer strap overlaps the slice by 0.42 or 0.88 um, as far as the room to the core edge and the halo requires, and the other net's strap follows 1 um inside.
- On the centre line a VDD strap is centred between two VSS straps.
- The pairs between them are 18.5 um apart in the lower half and 17.9 um apart in the upper half, eleven pairs in all, so that a current drawn evenly over the slice never travels more than about 9 um along a pin strap.
- Stacked vias stand only where an M8 strap crosses a pin strap of its own net. V5 and V6 are split into single cuts (`-split_cuts`), and V7 keeps its full array. pdngen adds a 54 nm M6 patch on each cut, which blocks its own M6 track and the two beside it. pdngen takes one cut pitch for a whole grid, so the slice grid is drawn with a cut on every other M6 track, and the cuts over every slice strap (`pdn_centre_thin_pairs` pairs either side of the centre line, all of them) are then thinned to one V5 and one V6 on every fourth track, with the M6 patch of each removed cut. One M6 track in four then passes under each strap. With a cut on every other track no M6 wire passed, and the global route that counted this ended with 333 overflows (b17t), against 78 with every pair thinned (b17u, r44).

The strips and channels have their own M1 and M2 rails, M5 straps at 5.4 um and M8 pairs of 0.6 um every 40 um, with one pair centred in the centre channel. Their stacks take a cut on every fourth M6 track, because they carry only the top's own cells.

M9 straps of 2 um at a 6 um pitch run north to south over the whole die and join every M8 strap. The top's supply pins are the M9 straps under the flip-chip bumps, 16 um pads at 50 um on each net with VSS offset by half a pitch, so sign-off feeds the grid there only. The plan gives no bump map, so these are assumed. Straps on M8 and M9 are at most 2 um wide and 1 um apart, as the deck requires for wide metal.

pdngen drops a strap that ends on the core's or the halo's edge, and one that comes closer than about 2 um to a strap of another pattern, so the script keeps the outer straps 0.02 um inside and the patterns 2.2 um apart. The grid is built inside `pdn_rdc_top.tcl`, ahead of the stage's own pdngen, because bump pins drawn before the straps kept pdngen from placing V8 under them. Every stage that adds cells runs `global_connect`, and the pdn stage fails on a supply pin with no net or a grid in more than one piece. `scripts/grid_swap.tcl` draws the present grid again on a later stage's database, for trials of the grid alone.

## Scan

The scan stage replaces every flop with its scan twin (DFFHQNxN by SDFHxN) under the same name and nets, and ties SE to `scan_en`. SDFHx1 has only QN, so the chains invert. After global placement, the flops of each clock domain are ordered along a serpentine of 8 um stripes and cut into chains of equal length, one for each scan port of that domain. No chain may hold over 400 flops, and a chain that would end on a synchronizer's first stage ends on another flop instead.

| Level | Domain | Ports |
| --- | --- | --- |
| rdc_slice | clk | 0 to 19 |
| rdc_top | clk | 160 to 186 |
| rdc_top | reg_clk | 187 |

## Constraints

The SDC is in ps and fF. Each level has one file for each mode, which sets the period and the scan enable and then reads the shared file of the level. The shared file is arranged by clock and interface, and port budgets count from the mean clock arrival (`at_mean_arrival`).

The slice's inputs leave top registers and cross up to 750 um of channel wire, about 700 ps at SS with repeaters. We therefore give every slice input and output a budget of 700 ps, which leaves the slice 436 ps of its own 1,136 ps on each port path. Flat timing of both levels decides whether that split holds.

## Checks

`make ci-flow` fails when an SDC command matches nothing (any STA warning in the stage logs), when check_setup reports an unconstrained endpoint, a loop or a missing clock, when check_placement fails, or when a supply pin is off the grid. It then runs `check_floorplan`, which holds the placed design to these rules:

| Rule | Slice | Top |
| --- | --- | --- |
| utilization, cells and macros over the core | 52% to 59% (53% asked of the floorplan, about 54% under the height cap) | not checked |
| macros | inside the core, on the grid, no overlap, R0, MY, MX or R180 | same |
| keep-outs | a halo of at least 2 um, no row inside it | 1 um |
| pins | inputs west, outputs east, M4 or M2, north 60% | by link and port, see above |
| routing layers | up to M5 | up to M7 |
| scan | at most 400 flops a chain, one clock, not ending on a synchronizer | same |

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
| groute | `scripts/groute.tcl` | `placed.odb` | `groute.odb`, `reports/groute_congestion.rpt` |
| abstract | `scripts/abstract.tcl` | slice `placed.odb` | `views/rdc_slice.lef`, `views/rdc_slice_SS.lib` |

A stage runs again only when the content of something it reads has changed. Its key file (`build/<level>/.<stage>.key`) holds a hash of its scripts, its RTL or input database, `settings/common.tcl`, and the sections of `settings/<level>.tcl` up to its own. The key is rewritten only when the hash changes, and make compares dates against the key alone.

Common targets:

| Target | Result |
| --- | --- |
| `make synth-slice`, `synth-top` | netlist and cell count |
| `make floorplan-slice`, `pdn-slice`, `scan-slice`, `place-slice` | the slice up to that stage |
| `make place-top` | the top, with the slice abstract written first |
| `make groute-slice` | global route of the placed slice and its congestion report |
| `make ci-flow` | the slice through placement, then the checks below |
| `make check-floorplan` | `scripts/check_floorplan.tcl` on both placed levels |
| `make check-floorplan-selftest` | the committed bad cases in `tests/cases/` must fail |

`THREADS` (default 4) is passed to `openroad -threads`. `FLOW_BUILD` moves the build folder and `DESIGNS` the design files.

## Synthesis

The RTL is read with `read_slang`. The three SRAM macros are black boxes at both levels, and the top also takes `rdc_slice` as a black box, without its parameter. Cells are mapped to LVT and RVT only, with LVT named first so that it gives the flops and ties. SLVT stays out until the ECO. Flops map to DFFHQN, because DFFHQx4 has no scan twin, and `splitnets` with `rename -wire` runs first so that registers keep their names. Adders are left to ABC, whose script maps for delay at the 1,136 ps period.

## Floorplan

The slice is drawn R0, with the top's centre channel to the north.

- The width is set by the data row: four facing pairs of 2 x 16.72 + 10 um give 173.76 um, rounded up to the site to 173.77 um.
- The height comes from the netlist: standard cells and macros over 53%, divided by the width and rounded up to the row.
- The data row stands 10.26 um (38 rows) above the core edge. Each pair faces the 10 um channel between them. The macros are flipped north to south (R180 on the left and MX on the right, in place of MY and R0), because the read data pins of fakeram_256x128 lie at the south end of its pin edge, from 0 to 37 um, and the write data pins from 39 to 76 um. Flipped, read data leaves each channel north towards the output register and write data leaves south into the write register band, so that the two groups do not cross in the channel.
- The five 128x64 macros and the two-port macro stand back to back over the three junctions between pairs, 10.26 um above the data row, with their pins turned outward. The column over every pin channel stays open, and soft blockages keep global placement out of the channels.
- Every macro has a 2 um halo, which also cuts the rows. Taps go every 25 um, and every cut row keeps a tap at each end.
- Inputs are on the west edge and outputs on the east edge, on M4 and M2, in the north 60% of each edge and above the data row, since the outer data macros stand flush with the side edges and would block pins beside them.

The top holds the slices in two rows of four, south R0 and north MX. Its width is a 25 um west strip, four slices at a pitch of the slice width plus 12 um, and a 15 um east strip. Its height is two slices and the 12 um centre channel, with 5.4 um at the north and south edges for the register and scan pins. The local-socket link uses the south half of the west and east edges and the remote-fabric link the north half, each with its own credits. The register port, clock, reset and scan inputs are on the north edge and the scan outputs on the south edge.

## Placement

Global placement of the slice is timing driven and routability driven, with one timing round at 30% overflow, because each round rebuffers the whole netlist (about six minutes at 45,000 cells). The scan chains are stitched next, then the ports are buffered, repair_design fixes slew and capacitance, and repair_timing works on the worst setup paths before detailed placement. `scan_en` is freed from its case analysis for port buffering and repair only, since neither touches a constant net and its tree reaches every scan flop. Timing is reported in func mode at SS with the derates of the SDC and ideal clocks.

The top differs in three settings, because 89% of its core is covered by the slices:

- The placer's own grid of 1,024 bins a side diverged (overflow rising from 0.4 to 0.75). 128 bins a side converge.
- Routability-driven placement kept reverting to its snapshot and is off. Congestion at the top is judged at global route.
- The timing-driven round stopped with RSZ-2008 (wire step options empty) in its rebuffering, so the top is placed by wire length and repaired afterwards.

## Power grid

The slice has M1 and M2 rails and M5 straps of 0.12 um at a 5.4 um pitch, which are also its supply pins. The SRAMs' M4 supply bars join the M5 straps through a macro grid. The top adds 1.6 um M8 and M9 straps at 20 um, and reaches the slices' M5 pins and its own M5 straps through stacked vias with a 0.078 um cut pitch on V6. Every stage that adds cells runs `global_connect`, and the pdn stage fails on a supply pin with no net or a grid in more than one piece.

## Scan

The scan stage replaces every flop with its scan twin (DFFHQNxN by SDFHxN) under the same name and nets, and ties SE to `scan_en`. SDFHx1 has only QN, so the chains invert. After global placement, the flops of each clock domain are ordered along a serpentine of 8 um stripes and cut into chains of equal length, one for each scan port of that domain. No chain may hold over 400 flops, and a chain that would end on a synchronizer's first stage ends on another flop instead.

| Level | Domain | Ports |
| --- | --- | --- |
| rdc_slice | clk | 0 to 15 |
| rdc_top | clk | 128 to 154 |
| rdc_top | reg_clk | 155 |

## Constraints

The SDC is in ps and fF. Each level has one file for each mode, which sets the period and the scan enable and then reads the shared file of the level. The shared file is arranged by clock and interface, and port budgets count from the mean clock arrival (`at_mean_arrival`).

The slice's inputs leave top registers and cross up to 750 um of channel wire, about 700 ps at SS with repeaters. We therefore give every slice input and output a budget of 700 ps, which leaves the slice 436 ps of its own 1,136 ps on each port path. Flat timing of both levels decides whether that split holds.

## Checks

`make ci-flow` fails when an SDC command matches nothing (any STA warning in the stage logs), when check_setup reports an unconstrained endpoint, a loop or a missing clock, when check_placement fails, or when a supply pin is off the grid. It then runs `check_floorplan`, which holds the placed design to these rules:

| Rule | Slice | Top |
| --- | --- | --- |
| utilization, cells and macros over the core | 52% to 59% (53% at the floorplan) | not checked |
| macros | inside the core, on the grid, no overlap, R0, MY, MX or R180 | same |
| keep-outs | a halo of at least 2 um, no row inside it | 1 um |
| pins | inputs west, outputs east, M4 or M2, north 60% | by link and port, see above |
| routing layers | up to M5 | up to M7 |
| scan | at most 400 flops a chain, one clock, not ending on a synchronizer | same |

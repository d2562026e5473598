Irkutsk-RDC integration notes
=============================

Irkutsk-RDC is handed to chip integration as one hard block, ``rdc_top``, in
ASAP7. It holds eight copies of the hardened slice ``rdc_slice`` in two rows of
four, a west strip with the link inputs, the steer and the register block, and
an east strip with the egress scheduler and the link outputs. The chip sees the
two flit links, the register port, two clocks, two resets and the scan pins
described in Irkutsk-RDC interface. The slice's views come with the top for
hierarchical checks.

Two revisions are to be handed off. The first is the 0.88 GHz database
(1.136 ns) once it is signed off. The second is the 0.92 GHz database
(1.086 ns) that a timing ECO makes from it. The ECO keeps the RTL, outline,
pins, macros, power grid and clock tree, and may only resize leaf clock
buffers in the tree, so the LEF and the power hook-up below hold for both.

Neither revision is signed off yet, and the ECO has not started. The figures
here come from the databases that exist today: the slice of int_dirty and the
top of build-s4t, both on the frozen RTL and both with unfinished routes, and
the one hand-off made from them (build-handoff). The top's grid, outline and
clock balance and the slice's floorplan are still being changed. What is
marked as the present state will move with that work.

Hand-off views
--------------

``make handoff`` writes, for each level, the GDS, the LEF abstract, Liberty
timing views at SS, TT and FF, the netlist, a SPEF for each corner, a plain SDC
for each of the modes func and shift, and a manifest with each file's size,
SHA-256 and commit (Physical flow, section Hand-off). Integration should note
these points:

- The timing views are written without the SDC's driving cell, and the chip's
  drivers apply at the ports.
- The SDC is in ps and fF, and its port delays carry a ``-reference_pin``
  (section Port budgets).
- The three SPEF files are one extraction with the kit's rules, unscaled,
  because sign-off extracts every corner that way. The kit gives no
  temperature dependence for its wires, so the SS file does not model the
  higher wire resistance at 100 C.
- The SRAM macros are empty cells in the GDS (section SRAM views).
- The hand-off in build-handoff was made from commit 57bd177 with local
  changes, on the dirty routes. Its files prove the stages and are not for
  use. In it the slice's TT SPEF is byte for byte its SS SPEF.

Outline and pins
----------------

.. list-table:: Top outline, present state (build-s4t, top_full)
   :header-rows: 1

   * - Item
     - Size or position (um)
   * - Die
     - 905.526 x 391.5 (354,513 um2)
   * - Core
     - 903.366 x 380.7, with 5.4 at the north and south edges and 1.08 at the
       west and east edges
   * - Slices
     - 186.84 x 184.41 each, columns at x = 56.106 + 198.828 k, south row R0
       at y = 6.48, north row MX at y = 201.15
   * - West strip, east strip
     - 55 and 65 wide
   * - Channels
     - 11.988 between columns, 10.26 between the rows

The specification asks for about 2:1, and the die is 2.31 times as wide as it
is tall, because both strips were widened when their tracks overfilled.

The LEF obstructs M1 to M9 over the whole die, and the chip routes nothing
across the block. Signal pins are on M4 and M6 on the west and east edges and
on M5 and M7 on the north and south edges. Pin shapes are 0.084 x 0.024 um on
M4, 0.069 x 0.032 um on M6, 0.024 x 0.084 um on M5 and 0.032 x 0.069 um on M7.
The clk pin is 0.064 x 0.5 um on M7. The pin and strap tables below summarize
what ``scripts/lef_pins.py`` prints from each LEF, and it can be run again
when the floorplans change.

.. list-table:: Top pins, present state (build-handoff, from build-s4t). Positions run from the south-west corner, along the edge.
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position (um)
   * - west
     - ls_in_valid, ls_in_flit[351:0], ls_in_credit[2:0]
     - 356
     - 231 M4, 125 M6
     - y 173.6 to 195.7
   * - west
     - rf_in_valid, rf_in_flit[351:0], rf_in_credit[2:0]
     - 356
     - 243 M4, 113 M6
     - y 195.8 to 215.4, and the 37 unread flit bits (7, 19:14 and 95:66) at
       y 385.9 to 389.4
   * - east
     - ls_out_valid, ls_out_flit[351:0], ls_out_credit[2:0]
     - 356
     - 218 M4, 138 M6
     - y 174.8 to 195.7
   * - east
     - rf_out_valid, rf_out_flit[351:0], rf_out_credit[2:0]
     - 356
     - 200 M4, 156 M6
     - y 195.8 to 215.7
   * - north
     - reg_clk, reg_rst_n, reg_req, reg_write, reg_addr[11:0],
       reg_wdata[31:0], reg_ack, reg_error, reg_rdata[31:0]
     - 82
     - M5
     - x 88.2 to 96.0, above the west strip
   * - north
     - rst_n, clk, scan_en
     - 3
     - M5, M7 (clk)
     - x 452.27, 452.75 and 652.62
   * - north
     - scan_in[159:0] (slice chains)
     - 160
     - not yet placed
     - not yet placed
   * - south
     - scan_out[159:0] (slice chains)
     - 160
     - not yet placed
     - not yet placed
   * - north and south
     - scan_in[187:160], scan_out[187:160] (the top's chains)
     - 56
     - M5
     - moved at placement

No top floorplan has been made with 20 chains a slice, so the rows of the slice
chains give no layers or positions. In build-handoff, with 16 chains a slice,
the 128 inputs stood at x 54.6 to 654.6 (64 on M5, 64 on M7), the 128 outputs
on M5 at x 241.5 to 840.9, and the pins of the top's chains at x 7.0 to 892.0
(27 north, 29 south).

The pins of the top's chains are moved at placement to the nearer of the north
and south edges, beside each chain's first and last flop, and they change with
each placement. The 712 link pins of each side edge are packed into about
42 um at its middle. Credits leave on the edge of the flits that they return
(design review DR11).

.. list-table:: Slice pins, R0, present state (int_dirty views). Positions are y from the slice's south edge.
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Position (um)
   * - west
     - in_ls_valid, in_ls_flit[351:0]
     - 168 M4, 185 M2
     - 99.7 to 183.0
   * - west
     - in_rf_valid, in_rf_flit[351:0]
     - 110 M4, 243 M2
     - 106.6 to 176.4
   * - west
     - grant[5:0]
     - M4
     - 105.5 to 106.4
   * - west
     - node_id[3:0], rst_n, scan_en, slice_id[2:0]
     - M4
     - 154.0 to 155.6
   * - west
     - scan_in[19:0]
     - M2
     - 166.8 to 169.7
   * - west
     - clk
     - M2
     - 183.18
   * - east
     - out_valid, out_flit[351:0]
     - 158 M4, 195 M2
     - 99.7 to 134.1
   * - east
     - ready[5:0], scan_out[19:0]
     - M4
     - 101.2 to 132.5
   * - east
     - in_credit[3:0], error
     - M2
     - 99.7 to 100.3

The two rows with scan ports come from the placed slice of h-scan, which has
20 chains, and the other rows from int_dirty.

The slice is 186.84 x 184.41 um. Its LEF obstructs M1 to M5, and M6 and M7
over the slices belong to the top. The north row is mirrored, which turns the
pins and the clk pin of both rows toward the centre channel.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - func
     - shift
     - Tree
   * - clk
     - north edge, M7, x 452.75 um
     - 1.136 ns, 1.086 ns after the ECO
     - 10 ns
     - A designed trunk of 19 BUFx16f buffers from the pin to an H-tree in the
       centre channel, with one tap beside each slice's clk pin and one for
       each strip. The strips have leaf trees below their taps, and each slice
       has a tree of its own from its clk pin.
   * - reg_clk
     - north edge, M5, x 93.9 um
     - 10 ns, asynchronous to clk
     - 10 ns
     - A leaf tree from the pin, in the west strip.

The strips' leaf trees are padded until their registers see the clock when the
slices' registers do, that is at the slice's clk pin plus the insertion delay
of the slice's timing view. Uncertainty is 30 ps for setup and 8 ps for hold.
Cells and nets carry 5% derates, early and late, and so does the slice's
view at the top, since none of its port arcs passes an SRAM. The SRAM macros
carry 10% inside the slice.

.. list-table:: Clock figures at SS unless stated, present state
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Slice insertion delay in its SS view, min and max clock tree path
     - 260.4 and 377.8 ps, and the top balances to their mean, 319.1 ps
     - build-s4t
   * - Mean clk arrival after the top's tree (slices, west strip, east strip)
     - 746.4, 741.9 and 745.1 ps
     - build-s4t
   * - Mean clk arrival at the top's registers, routed, SS, TT and FF
     - 805.9, 647.5 and 557.5 ps
     - top_full
   * - Mean reg_clk arrival, SS, TT and FF
     - 94.4, 70.0 and 58.0 ps
     - top_full
   * - Clock tree path of clk in the top's SS Liberty, min and max (rise)
     - 648.4 and 974.6 ps
     - build-handoff
   * - Spread of the 1,472 clk port registers, SS, TT and FF (at most 56.8 ps)
     - 166.2, 143.6 and 131.0 ps (open)
     - top_full
   * - Spread of the 59 reg_clk port registers (at most 500 ps)
     - 3.5 ps
     - top_full
   * - Worst clock pin slew at TT (at most 60 ps)
     - 48.0 ps
     - top_full

The port registers of each strip are not yet balanced among themselves, which
is why the clk spread is open. That tree is being reworked, and the arrival
figures above are the present state.

Port budgets
------------

A port budget counts from the mean clock arrival at the registers of its
clock, not from the clock pin. The hand-off SDC writes this as a
``-reference_pin`` on the register whose arrival is nearest that mean, taken
from the extracted tree (in build-handoff,
``u_ls_ingress.u_response.g_slot[1].stored[149]$_DFF_P_/CLK`` for clk and
``reg_rdata[2]$_SDFFE_PP0P_/CLK`` for reg_clk in func). The budgets therefore
hold only if the link partners see their clock at that mean arrival as well
(design review DR15). The chip's clock tree should treat the clk pin as a sink
whose latency is the block's mean arrival (805.9 ps at SS today, top_full), or
time the ports from the Liberty arcs, which run from the clk pin and include
the block's tree.

.. list-table:: Top port budgets (ps), minimum delay 0 on all ports, BUFx4_ASAP7_75t_R driver and 5 fF load in the SDC
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left to the block at 1.136 ns
   * - ls_in_valid, ls_in_flit, ls_out_credit
     - clk
     - 440
     -
     - 696
   * - ls_out_valid, ls_out_flit, ls_in_credit
     - clk
     -
     - 450
     - 686
   * - rf_in_valid, rf_in_flit, rf_out_credit
     - clk
     - 500
     -
     - 636
   * - rf_out_valid, rf_out_flit, rf_in_credit
     - clk
     -
     - 540
     - 596
   * - reg_req, reg_write, reg_addr, reg_wdata
     - reg_clk
     - 2,000
     -
     - 8,000
   * - reg_ack, reg_error, reg_rdata
     - reg_clk
     -
     - 2,000
     - 8,000
   * - scan_en, scan_in[186:0], scan_out[186:0]
     - clk
     - 227.2 in func, 2,000 in shift
     - 227.2 in func, 2,000 in shift
     - 908.8 in func
   * - scan_in[187], scan_out[187]
     - reg_clk
     - 2,000
     - 2,000
     - 8,000
   * - rst_n, reg_rst_n
     - none
     - 1,136 as a maximum delay from the pin, with no hold check
     -
     -

The link budgets hold in both modes. The scan budget is a fifth of the mode's
period. The setup uncertainty of 30 ps comes off the figures in the last
column. At 1.086 ns the link and register budgets stay as they are in ps, and
the reset and crossing bound and the func scan budget follow the period
(1,086 ps and 217.2 ps).

Inside the block each slice input and output has a budget of 700 ps from the
slice's mean arrival, for up to 750 um of channel wire with repeaters, which
leaves each slice 436 ps of the period. Flat timing of both levels
decides whether that split holds, and it does not hold yet. On the dirty routes
func misses at SS by 1,025.7 ps from the steer registers into the slices and
by 806.6 ps from the slice outputs to the east port registers, while shift
meets and hold meets everywhere (flat_s4).

Resets and the register port
----------------------------

- rst_n and reg_rst_n are asynchronous at the pins. Each passes a two-flop
  synchronizer in its own domain and then resets its logic synchronously,
  because no ASAP7 scan flop has an asynchronous reset. Assertion is
  synchronized as well, so clk must run while rst_n is low and reg_clk while
  reg_rst_n is low. Each reset must be held low for at least four cycles of
  its clock.
- The top registers the synchronized rst_n once more for each slice, and each
  slice registers it again at its pin, so the eight slices see the same number
  of stages and a slice's reset fanout has a whole cycle.
- After rst_n each slice clears its tag, holder and directory macros over
  about 130 cycles and then returns its credits. The block returns its link
  credits only after that, and the link partners return theirs for ls_out and
  rf_out after rst_n is released (Irkutsk-RDC interface, sections Link
  transfers and Resets).
- The register port is a four-phase handshake in the reg_clk domain, and a
  transfer takes about 12 reg_clk cycles at 10 ns with clk at 1.136 ns. Its
  outputs leave flops directly. Only reg_wdata[9:0] reach a writable field.
  The register map and the outcome of a reset of either side during a
  transfer are in Irkutsk-RDC interface, section Register port.
- The request crosses from reg_clk to clk, and the acknowledge and a
  clk-in-reset flag cross back, each through a two-flop synchronizer. Address,
  direction, write data and the response are held stable by the handshake
  while the far side samples them. The paths between the two clocks are
  bounded by one clk period as a datapath delay, with no hold check.
- No control output is unknown after rst_n alone or reg_rst_n alone in the
  four-state check of the synthesized top (r17).
- In gate-level simulation the slices' RTL assertions see random state before
  the first reset reaches them. The project's testbench therefore turns the
  design's assertions off at power-on and on again just before rst_n rises
  (top_full, gatesim).

Power
-----

The top carries power on M8 and M9 and reaches the strips' M5 straps and each
slice's M5 supply pins through stacked vias. Its supply pins are the M8 and M9
straps.

.. list-table:: Supply pins, present state (build-handoff, from build-s4t)
   :header-rows: 1

   * - Level
     - Layer
     - Straps
     - Positions (um)
   * - rdc_top
     - M9, vertical, full height
     - 1.6 um wide at a 20 um pitch, 0.4 um between VDD and VSS
     - VSS from x = 2.28 (46 straps), VDD from x = 4.28 (45 straps), left
       edges
   * - rdc_top
     - M8, horizontal, full width
     - 1.6 um wide at a 20 um pitch
     - VSS from y = 6.6, VDD from y = 8.6, 19 of each, and one pair over each
       slice column in the centre channel
   * - rdc_slice
     - M5, vertical, full height
     - 0.12 um wide at a 5.4 um pitch, 35 of each net
     - VSS from x = 0.78, VDD from x = 0.972

M8 joins M9 with a cut pitch of 0.114 um. The stacks from M8 to M5 have full
V7 arrays and single V5 and V6 cuts on every fourth M6 track (0.256 um), so
that one M6 track in four passes under each strap.

No bump map exists yet. The specification models each flip-chip bump as feed
points on the M9 straps under its pad, but the top's sign-off configuration
names no feed points, and the IR check feeds each M9 strap along its whole
length as an ideal supply. The chip's bump map is still needed, and with it
the top's drop will be higher than the figure below.

The static drop of 2.5% is split because the two levels add. The slice keeps
1.0% from its M5 pins to its cells and macros, and the top keeps 1.5% from M9
to the slices' M5 pins and the strips' cells. At 0.63 V (SS) these are
6.3 mV and 9.45 mV.

.. list-table:: Static IR drop at SS on the workload
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - rdc_slice, fed at its 105 M5 pin shapes of each net
     - 1.0%
     - 5.37 mV (0.85%)
     - 5.53 mV (0.88%)
     - slice_record
   * - rdc_top, fed on the M9 straps
     - 1.5%
     - 21.2 mV (3.36%, open)
     - 22.7 mV (3.60%, open)
     - top_full

The top's drop lies along the slices' 0.12 um M5 pin straps between the
nearest M8 strap's via stacks and the points where each slice draws its
current. The 20 um strap pitch does not divide the 194.67 um row pitch, so no
M8 strap crosses the centre line of a north slice, and the north row drops 21
to 23 mV against 7 to 10 mV in the south row (top_full). A grid with M8 pairs
placed from each slice's edges and centre line is being tried, and the
positions above will change with it.

The block draws 460.9 mW at SS in func on the bench's workload, about 0.73 A
at 0.63 V. The eight slices take 450.1 mW of it, 56.3 mW each, and 52.9 mW of
each slice's figure is in its SRAM macros (top_full, slice_record). These are
estimates (section SRAM views).

Scan
----

All flops are scan flops, and each clock gate takes scan_en on its test
enable. In func the SDC holds scan_en at 0. In shift scan_en is 1 and both
clocks run at 10 ns. Each chain holds one clock domain and at most 400 flops,
and no chain ends on a synchronizer's first stage.

.. list-table:: Scan chains (slice rows from h-scan, top rows from build-s4t and scan_top_s4t)
   :header-rows: 1

   * - Ports scan_in and scan_out
     - Chain
     - Clock
     - Flops
   * - [20 k + j], k 0 to 7, j 0 to 19
     - chain j of u_slice k
     - clk
     - 319 or 320 (13 and 7 in each slice)
   * - [182:160]
     - the top's west strip
     - clk
     - 337 or 338
   * - [186:183]
     - the top's east strip
     - clk
     - 291 or 292
   * - [187]
     - the register port
     - reg_clk
     - 64

In build-s4t, with 16 chains a slice, the chains held 60,090 flops, 51,096 in
the slices and 8,994 in the top, and all 156 were traced and shifted through
(scan_top_s4t). The scan twins have a
QN output only, so a chain with an odd number of flops gives out the inverse
of what it was given. In build-s4t that is 116 of the 156 chains, those of 399,
337 or 291 flops. The slices' chains are fixed with the slice. The top's
chains are stitched again at each placement, and their split, lengths and
pins are the present state, and the post-freeze RTL gives the top 9,002 flops
(build-rtl5).

Each slice has 20 chains, so it can hold up to 8,000 flops. The mended RTL
gives the slice 7,464 flops, 373 or 374 a chain (b14s, r40). The slice of h-scan
still had the earlier egress and 6,387 flops. It is placed but
not routed, and its 20 chains were traced and shifted through on the placed
netlist. The netlist that ``make scan-shift-slice`` writes from that database
does not compile, because the floorplan gives 1,536 write buffers and nets
the same name (``write_mouth3_940`` is both), so the nets were renamed for that
run. The top
has been synthesized with its 188 chains but not placed or shifted through.

SRAM views
----------

Each slice holds 14 SRAM macros of the kit (8 fakeram_256x128, 5
fakeram7_128x64 and 1 fakeregfile_64x64), 112 in the block. The kit gives them
a typical timing view and an abstract only, with no layout. These rest on
that:

- The timing figures of both levels at all corners, and with them the
  slice's SS and FF views. The macros' typical arcs stand in for each corner
  under a 10% derate, early and late. The slice view's arcs pass no SRAM,
  and the top derates it by the common 5%.
- The slice's power, and with it the IR drop at both levels. The power check
  adds the specification's SRAM power (1.5, 0.6 and 0.5 mW a macro by type,
  at 0.92 GHz) to what the typical views give.
- The GDS, in which the macros are empty cells. A DRC or LVS of the chip must
  take them as black boxes, as sign-off does.
- Simulation, which uses the project's models of the three macros.

Every figure that rests on a macro is an estimate.

What is not signed off
----------------------

Neither level has a passing sign-off run. The open rows are these.

.. list-table::
   :header-rows: 1

   * - Level
     - What fails
     - Figure
     - Run
   * - rdc_slice
     - The detailed route has not ended. The database that was judged is
       crowded in the logic region north of the data row, where the cells
       route on four layers.
     - 4,962 router violations
     - slice_dirty
   * - rdc_slice
     - Layout rules and connectivity on that route
     - 147 rule markers, 310 shorts
     - slice_dirty
   * - rdc_slice
     - Setup at SS and hold at TT and FF, in both modes
     - setup -157.3 ps, hold -21.5 ps at FF
     - slice_dirty
   * - rdc_slice
     - Slew over the 0.32 ns limit
     - 170 pins at SS, worst 0.439 ns
     - slice_dirty
   * - rdc_top
     - Setup after the clock tree on the post-freeze RTL, on paths that cross
       the die into and out of the slices
     - -187.1 ps, -545.0 ps on the global route
     - build-s5t
   * - rdc_top
     - Global route, mostly on M6 under the M8 straps, where the via stacks to
       the slices' M5 pins take the tracks
     - 3,715 overflows, 3,397 on M6
     - build-s5t
   * - rdc_top
     - The detailed route ran one round only, and the later checks were made
       on it
     - 643,263 router markers
     - build-s4t
   * - rdc_top
     - Connectivity, layout rules and the router's own check on that route
     - 1,669 shorts with VDD to VSS among them, 45,572 rule markers in 32
       rules, 171,703 router violations
     - top_full
   * - rdc_top
     - Setup and hold on that route, in both modes
     - setup -893.4 ps at SS, hold -144.9 ps at FF
     - top_full
   * - rdc_top
     - Slew over the 0.32 ns limit
     - 6,352 pins at SS, worst 1.378 ns
     - top_full
   * - rdc_top
     - Spread of the clk port registers
     - 166.2 ps against 56.8 ps
     - top_full
   * - rdc_top
     - Static IR drop
     - 3.36% and 3.60% against 1.5%
     - top_full
   * - rdc_top
     - The two levels disagree until the slice is run again on the
       post-freeze RTL
     -
     - top_full

These are not done at all: a clean route at either level, a whole sign-off run
of the slice on the post-freeze RTL, the 0.92 GHz ECO and its views at both
levels, and a hand-off from signed-off databases. ASAP7 has no LVS deck, so
sign-off traces the layout's metal and vias to the cells' pins without
extracting devices, and at the top it checks the slices only up to their pins
(top_full).

Top routed on M2 to M7
======================

The top's last global route (top_groute4, r15) let signals use M8, which the
specification keeps for power. We routed the same clock tree database again
with signals held to M7, found where the overflow really lies, widened both
strips, and took the top through its clock tree, global and detailed route and
GDS (build-s4t). The RTL is the frozen one. The slice views that the top read
are those of int_dirty (r17), the routed slice that sign-off judged.

Where the overflow lies
-----------------------

A first global route of top_cts4 on M2 to M7 (probe_m7, no rounds against
overflow) left 944,116 overflows, 433,268 of them on M2, 229,114 on M6 and
210,000 on M4:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1680157        729273           43.41%             8 /  1 / 433268
   M3             2280326        714377           31.33%             2 / 36 / 36908
   M4             1806087        502979           27.85%             6 /  1 / 210000
   M5             1736897        470562           27.09%             1 / 27 / 19371
   M6             4955551       2258684           45.58%            10 /  1 / 229114
   M7             9191508        385577            4.19%             2 / 16 / 15455

The router counts M6 at about half its tracks. M6 and M7 have the same 64 nm
pitch, yet the router's M6 resource is 4,955,551 against 9,191,508 on M7, and a
0.57 um routing cell over a slice gets an M6 capacity of 4 where 8 tracks
pass. Removing the power grid's vias above M5 left the figure unchanged, and so
did giving M6 the vertical track pattern of M7 (probe_m7c, scratch sessions on
top_cts4's database with no layer adjustment). The detailed router uses every
track, so we measured the real load from the guides instead: each guide's
length on its preferred axis, summed in 5 um bins and divided by the bin's
tracks.

.. list-table:: Guide length against real tracks, probe_m7 (mean and 99th percentile over the bins)
   :header-rows: 1

   * - Layer
     - West strip (25 um)
     - Channels
     - Over the slices
     - East strip (50 um)
   * - M2
     - 65%, 137%
     - 16%, 67%
     - 3%, 25%
     - 14%, 95%
   * - M3
     - 94%, 196%
     - 22%, 76%
     - 0%, 9%
     - 25%, 143%
   * - M4
     - 63%, 144%
     - 11%, 53%
     - 2%, 21%
     - 11%, 87%
   * - M5
     - 70%, 169%
     - 21%, 69%
     - 0%, 9%
     - 19%, 115%
   * - M6
     - 40%, 141%
     - 16%, 75%
     - 26%, 65%
     - 6%, 75%
   * - M7
     - 55%, 179%
     - 5%, 42%
     - 2%, 52%
     - 15%, 115%

Over the slices M6 carries 26% of its real tracks on average and at most 65%
in any 5 um bin, so the horizontal overflow there is the router's count and
not a shortage of tracks. The west strip is short of tracks on every layer,
and the east strip in its middle, where the slice outputs cross to both links.

Fixes
-----

- The west strip is 55 um wide instead of 25 um, and the east strip 65 um
  instead of 50 um. The die grows from 860.5 to 905.5 um.
- The global route stage passes M6 overflow, which it reports with the reason,
  and fails on overflow on any other layer. M6 is judged over the slice
  columns by its use of real tracks (DR10).
- With the wider strips the repair's channel repeaters no longer fitted
  within the legalizer's default reach of 100 rows: 7 were left unplaced
  (DPL-0036). The top's legalizations may now move a cell up to 500 um east
  or west and 300 um north or south, and a failed one keeps its database.
- The stream of the top merges the slice's own GDS in place of its abstract.

Results
-------

.. list-table:: rdc_top, SS, func
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold buffers
   * - top_place6
     - placed, 25 and 50 um strips
     - -119.2
     - -5.0
     - +19.8
     - -
   * - build-s4t
     - placed, 55 and 65 um strips
     - -53.8
     - -0.9
     - +22.8
     - -
   * - top_cts4
     - clock tree on top_place6
     - -283.2
     - -70.2
     - +6.9
     - 6,190
   * - build-s4t
     - clock tree
     - -236.8
     - -59.4
     - +9.7
     - 4,660

The clock tree balanced the strips to the slice view's insertion delay of
319.1 ps (slices 746.4 ps, west strip 741.9 ps, east strip 745.1 ps mean
arrival). The link outputs keep +217.0 ps (rf_out) and +313.4 ps (ls_out).

Global route
------------

``groute_rdc_top`` on the clock tree database (build-s4t) ran its eight
rounds against overflow in 54.0 minutes, against 20.9 minutes for
top_groute4:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2173184        510526           23.49%             7 /  1 / 2027
   M3             2947428        847413           28.75%             1 /  6 / 25
   M4             2342080        556395           23.76%             5 /  0 / 3831
   M5             2241108        632250           28.21%             1 /  2 / 25
   M6             5429695       2499047           46.03%            10 /  0 / 90565
   M7             9672691        909036            9.40%             2 /  2 / 994
   [INFO GRT-0303] Global routing runtime = 00:53:58

Outside M6, 6,902 overflows remain, so the stage failed and kept its result as
groute_congested.odb. The strips no longer overflow: of the 10,036 congested
routing cells in the router's report, 135 lie in the west strip and none in
the east strip. The horizontal overflow left outside the cells that the
router gives an M6 capacity of 4 runs along the rows under the M8 straps,
every 20 um, where the grid's via stacks take tracks, and in the centre
channel (773 of it between y = 190 and 200 um).

.. list-table:: Horizontal M6 use over each slice column against its real tracks (DR10, at most 70%), build-s4t
   :header-rows: 1

   * - Column
     - 0
     - 1
     - 2
     - 3
   * - M6 use
     - 18.1%
     - 31.1%
     - 43.7%
     - 31.5%

The placement spreads the strip logic little: at the flow's density of 0.70
the west strip's cells stood in a block about half the strip's height beside
the centre channel. A second placement at a density of 0.40 (build-s4u) spread
them over the whole strip and then routed globally with 6,563 overflows outside
M6 and 95,529 on M6, against 6,902 and 90,565, in 50.7 minutes. The overflow
does not lie in the strips, so the density stays at 0.70, where setup at
placement was better (-53.8 ps against -73.0 ps).

These are the first M6 figures from a global route held to M7, and each lies
under the 70% of DR10. DR10 also asks for a route without overflow, which this
one is not, so it stays open. The router's detours around the M6 that it does not
count cost timing: setup on the global route's parasitics read -928.1 ps and
hold -117.8 ps at SS, against -236.8 ps and +9.7 ps after the tree.

Detailed route
--------------

The first detailed route stopped on the router's access check, before any
wire was drawn:

::

   [ERROR DRT-0073] No access point for u_slice7/grant[0] (rdc_slice).

All eight copies failed on that pin. The slice's M4 pins stand on the slice's
own M4 tracks (0.012 um plus a multiple of 0.048 um from its origin), and rows
of slices 5.4 um from the die edge put every one of them half a track off the
top's tracks. The other M4 pins were reached off their tracks, grant[0] not.
The floorplan now stands the south row at 6.48 um and the north row (MX) at
201.15 um, the nearest positions on the row grid where the pins meet the top's
M4 tracks and the M2 pins keep theirs, which narrows the centre channel to
10.26 um. build-s4t's global route was moved to the same positions in a
scratch session before it was routed (check_placement passed on the moved
database), so the routed database matches the committed floorplan in its
slices, while its cells were placed around the old rows.

At eight threads the router stood at 10% of its first round after 12 minutes
with 27,556 markers, so the top's route was held to one round and run again
at twelve threads:

::

   Completing 100% with 619907 violations.
   [INFO DRT-0199]   Number of violations = 643263.
   [INFO DRT-0267] cpu time = 21:41:32, elapsed time = 02:00:48, memory = 22577.94 (MB), peak = 27326.73 (MB)

The marker report keeps 10,000 markers of each kind (71,893 in all: shorts,
metal spacing, M2 to M6 end-of-line rules, cut spacing and cut shorts, each at
the cap). The first markers kept are in the west strip, then in the centre
channel, over the slices (M6 most) and in the column channels, so the report
does not show how the 643,263 are spread. One round of the router does not
repair what it draws, and the global route left 6,902 overflows and the M6
rows under the straps, so the database is routed but far from clean. The
stage failed on its markers and kept routed_violations.odb, which was taken on
as routed.odb for the final stage and the GDS, as for the slice in r17.

Final stage and GDS
-------------------

The final stage first stopped because the top's settings had no SPEF corners.
With them (SS, TT and FF), it filled the rows, wrote the netlist and
extracted 55,638 nets, and the GDS stage merged the slice's own layout of
int_dirty in place of its abstract (165 cells, 29 via cells; the three SRAM
macros stay empty cells). runs/rdc_top_routed.png is the final stage's
picture.

::

   extracted SS: setup WNS -893.4 ps, TNS -872741.5 ps, hold WNS -139.7 ps
   extracted FF: setup WNS -467.2 ps, TNS -47527.2 ps, hold WNS -144.7 ps

These figures are on a route with 643,263 markers and the router's detours,
and are not a measure of the floorplan's timing.

Next
----

- The via stacks from the M8 straps to the slices' M5 pins take the M6 tracks
  under every strap over the slices, and the global router plans wires
  through them. Either the grid must reach the slices with fewer or narrower
  stacks, or those rows must be blocked for the router on M6.
- Why the router counts M6 at half its tracks is not known.
- The centre channel is the other overflow spot, with 773 of it.

Flat timing on two routed databases
-----------------------------------

``make flat-timing CHECK_STAGE=final`` read both levels' final databases, the
slice of int_dirty and the top of build-s4t, each extracted by OpenRCX (run
flat_s4). Both routes are unfinished, so the setup figures carry the top's
detours and shorts:

::

   rdc_top flat, mode func, corner SS
   path group                       setup ps    hold ps
   steer register to slice input     -1025.7      196.6
   slice credit to west strip          -44.2      277.4
   grant to slice                     -406.3      403.0
   slice ready to scheduler           -194.6      158.4
   slice output to east port          -806.6      147.2
   slice error to registers             12.7      290.2
   slice reset stage to slice          424.1      202.4

At FF in func the steer (-588.3 ps), grant (-53.6 ps) and output (-291.6 ps)
groups miss setup. Shift meets at SS and FF. Hold meets in every group at both
corners and in both modes, 15.0 ps at worst (FF).

First whole sign-off run of the top
-----------------------------------

``signoff run signoff/rdc_top.toml -j 10`` (top_dirty) started on build-s4t's
final database and GDS, with the slice of int_dirty as its hardened block.
These checks had ended when the session closed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 77 s
   FAIL  structure    5 of 6 items passed, 110 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  rtl          6 of 6 items passed, 592 s
   PASS  bench        16 of 16 items passed, 593 s
   PASS  coverage     6 of 6 items passed, 629 s
   FAIL  gatesim      0 of 24 items passed, 697 s
   FAIL  crossings    1 of 2 items passed, 781 s
   PASS  placement    4 of 4 items passed, 803 s
   PASS  grid         7 of 7 items passed, 1035 s
   PASS  macros       7 of 7 items passed, 1208 s
   PASS  mutants      2 of 2 items passed, 1316 s
   PASS  power        4 of 4 items passed, 3931 s
   FAIL  lvs          6 of 7 items passed, 4444 s

- structure: 96 link flit inputs that the top does not read are not yet
  listed under [[allow]], as the slice's are.
- gatesim: every test stops at 1,000 ps on the home table's replay assertion
  in slice 0. The slices run as RTL inside the top's gate netlist, whose reset
  stages are scan flops with an inverted output, so from the seeded and
  all-ones starts a slice can run out of reset on its random state before any
  reset reaches it, and the assertion is not guarded by a reset seen. This is
  read from the log and the netlist and was not confirmed in a waveform.
- crossings: 589 crossings in func have no entry, among them the register
  port's synchronizers, the two reset synchronizers, the register block's
  request and response fields under the request handshake, and 530 paths from
  the slices' outputs that the check takes as asynchronous.
- lvs: 1,669 shorts, VDD to VSS among them, from the one-round route.

The drc check cuts the top into 728 windows. It had finished 313 of them
after 50 minutes at ten jobs, and was still running, with routing, slack,
electrical, ir and the rest, when the session closed. So rdc_top has no
whole-run verdict yet, and the record check has no figures for it.

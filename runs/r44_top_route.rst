The top's M6 under the grid's stacks, repair on its global route, and its detailed route
========================================================================================

This record covers the top after r42, on the slice signed off in r41 (b15e's
final views). b17t and b17u are on the RTL of 1a1db89, b17v on the RTL of r43.

M6 under the grid's via stacks
------------------------------

b16u's detailed route ended its first iteration with 60,358 markers, 19,998 of
them M6 metal spacing (r42). The grid's stacks from the slices' M8 straps down
to their M5 pin straps put a single V5 and V6 cut on every other M6 track, and
pdngen draws a 70 x 54 nm M6 patch on each cut. A shape 54 nm tall is wide
metal on M6, which needs 72 nm to a wire against 32 nm between plain wires, so
a patch blocks its own track and the tracks on either side. Under every slice
M8 strap no M6 wire could pass a pin strap, yet the global router counted none
of the patches::

   M6   Horizontal   9449648   9449648   0.00%      (b16u, resources before the route)

On b16u's guides 16% of the horizontal M6 length lay in routing cell rows
that touch the patch rows over the slices (scripts run in diag17, not kept).

The global route stage now finds every M6 patch of the supply nets, marks the
tracks that a wire cannot use beside it (the patch's spacing from the layer's
table plus half a wire), and lays an obstruction over each run of such tracks
in the west strip, across the slice columns with their channels, and in the
east strip. The obstructions serve the global route and its incremental route
after repair, and are removed before the database is written, since the
detailed router sees the patches themselves.

With the obstructions the router showed the real shortage (b17t, 1,136 tracks
in 201 rows): 333 overflows, each one track over a routing cell, most of them
in one row of cells at y = 107.7 um over column 2 of the south row, where the
steer's flit buses run from slice 2's pins to slice 3's. The grid was then
thinned under every slice strap, as it already was under the centre line's,
to one V5 and V6 cut on every fourth M6 track, which leaves one track in four
free under each strap (b17u, 966 tracks in 311 rows).

.. list-table:: Global route of the same tree (RTL of 1a1db89)
   :header-rows: 1

   * - Run
     - Grid under the slice straps
     - M6 resource
     - Overflow
     - After repair
   * - b16u
     - cut on every other track, patches not counted
     - 9,449,648
     - 3
     - no repair
   * - b17t
     - cut on every other track
     - 8,198,966
     - 333
     - 329
   * - b17u
     - cut on every fourth track
     - 8,435,294
     - 78
     - 8

The static drop of the thinned grid has not been read by sign-off. r23's hand
estimate put 0.6 mV of the modelled drop in the stacks; half the V5 and V6
cuts doubles that part, to about 1.2 mV of the 9.45 mV that 1.5% allows.

Repair on the global route
--------------------------

The top had no repair after its clock tree. The global route stage now runs
repair_design, setup repair and hold repair at a 10 ps margin on the route's
parasitics in the router's incremental mode, legalizes with the strips'
fences and routes the changed nets again. b17t repaired 30% of the violating
endpoints, b17u every one.

.. list-table:: Setup at SS in func, hold at SS and FF, after the tree's repair
   :header-rows: 1

   * - Run
     - Before repair
     - After repair
     - Hold after
   * - b16u
     - -182.4 ps (TNS -90.8 ns)
     - no repair
     - -8.8 / -1.0 ps
   * - b17t
     - -160.8 ps (TNS -80.7 ns)
     - -39.9 ps (TNS -0.29 ns)
     - +10.2 / +10.0 ps
   * - b17u
     - -246.4 ps (TNS -94.0 ns)
     - -11.4 ps (TNS -0.03 ns)
     - +11.3 / +9.7 ps

b17u's setup repair ended at +0.01 ps on every endpoint, and the 265 hold
buffers with their legalization and route took it to -11.4 ps, worst from
u_ls_ingress's decode into candidate_target[3]. b17t's worst paths were in
the egress scheduler (granted into slice_grant, -39.9 ps) and rf_in_flit[4]
into u_rf_ingress.held.

Detailed route
--------------

b17u's route ran at 10 threads beside the other runs.

.. list-table:: b17u's detailed route, markers after each iteration
   :header-rows: 1

   * - Iteration
     - Markers
     - Minutes
   * - 0
     - 37,467
     - 34.0
   * - 1
     - 18,968
     - 39.6
   * - 2
     - 20,192
     - 10.6
   * - 3
     - 8,877
     - 10.9
   * - 4
     - 6,784
     - 7.6
   * - 5
     - 5,419
     - 6.8
   * - 6
     - 4,702
     - 6.7
   * - 7
     - 4,236
     - 6.5
   * - 8
     - 3,460
     - 7.8
   * - 9 to 12
     - 3,312, 2,688, 2,241, 1,986
     - about 9 each

Against b16u's first iteration (60,358 markers, 19,998 of them M6 metal
spacing) the first iteration ended with 37,467, and M6 metal spacing fell to
176::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      194    779      0   2361      0    438      0    229      0    176      0     33
   eolKeepOut           0   7344      0   2707      0   2545      0   1361      0    378      0    132

From iteration 4 on the markers stand almost all in the middle of the east
strip. Of iteration 12's 1,986, 1,935 lie between x = 825 and 875 um and
y = 175 and 275 um, on M2 to M4, and 51 in the west strip. That block holds
the egress scheduler's cluster (``place_clusters``, density 0.35): 7,066
cells in 47 x 100 um, 21.9% of the area but most of the east strip's pins,
against 4.8% in the rest of the strip. The route was still running, at about
12% fewer markers an iteration, when this record was written, so the next
layout should spread that block before it is routed again.

The RTL of r43 on the same flow
-------------------------------

b17v is the same flow from synthesis on the RTL of r43 (31,828 cells). After
the tree setup stood at -171.2 ps, where b17u stood at -207.3 ps, since the
socket-full flags now end in the east strip's own flops, but the tree's
hold repair left -44.9 ps at FF, from u_rf_ingress.u_request.bypass (clocked
100 ps early by ``cts_early_registers``) into slice_rf_flit[59], and placed
9,155 hold buffers. On the global route::

   global route before repair, func, propagated, SS: setup WNS -231.3 ps, TNS -106203.3 ps, hold WNS -9.1 ps
   global route after repair, func, propagated, SS: setup WNS -84.1 ps, TNS -975.9 ps, hold WNS 13.7 ps
   global route after repair, func, propagated, FF: setup WNS 269.8 ps, TNS 0.0 ps, hold WNS 8.9 ps

Setup repair ended at +0.04 ps on every endpoint. Its 693 hold buffers, the
legalization and the incremental route then left slice_ls_flit[280] into
u_slice7 at -84.1 ps and u_slice4 into ls_out_flit[119] at -42.0 ps, both
across the die. The route kept 10 single-track overflows on M6.

.. image:: r44_b17v_placed.png
   :width: 600

The picture is b17v's placement, written by the place stage
(flow/scripts/image.py). The egress scheduler's block is the dense patch at
the middle of the east strip.

What was not run
----------------

- b17v was not routed in detail, and b17u's route is on the RTL before r43.
- No sign-off check ran on a routed top, so IR drop of the thinned grid, port
  skew, routing and DRC of the top are not known.
- b17t, b17u and b17v ran with a limit of 400 overflows passed to the
  detailed route. The committed limit is 10, from b17u's 8 and b17v's 10.
- The top's 0.92 GHz ECO was not run.

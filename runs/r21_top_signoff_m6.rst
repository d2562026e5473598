Top sign-off entries, M6 at global route, and hand-off
======================================================

The top's first whole sign-off run (top_dirty, r19) had found three faults of
the project's own making before the session closed: unread inputs not listed,
crossings without entries, and the slices' assertions firing in the gate-level
run. We mended those first, then ran the top's whole sign-off again to its end
(top_full), found why the global router counted M6 at half its tracks, and
added the hand-off views.

Configuration and testbench
---------------------------

- structure: the 96 unread inputs are bit 7, the destination fields 19:14 and
  bits 95:66 of both links' flits, which neither the top nor a slice reads (the
  plan's Top section), and reg_wdata[31:10], since only bits 9:0 reach a
  writable field (CONTROL and ERROR). They are now under ``[[allow]]`` with
  that reason, found by tracing each flit bit through buffers and registers in
  final.v to the slices' unread pins.
- crossings: the two reset pins (scheme reset, func only), the register
  handshake's three synchronizers, the request fields (qualified by the
  synchronized request through the register block's clock gate), and the
  response fields (qualified by the synchronized acknowledge). The 529 paths
  from slice outputs are bits 7, 13:12 and 95:66 of every slice flit, which the
  slice ties to zero, so its timing view has no arc for them. They are listed
  as static and printed by the check as not verified.
- gatesim: every test had stopped at 1,000 ps on an assertion inside slice 0
  for the seeded and all-ones starts. The top's gate netlist gives each slice
  its reset from top registers that start at random, and the slice's RTL
  (taken as the model of the hardened block) checks its state before any
  reset has reached it. The testbench now turns the design's assertions off
  at power-on and on again just before rst_n rises, after 27 cycles of
  reset. The RTL is unchanged. A first version that guarded each assertion in
  the RTL with a reset-seen flag changed the slice's synthesized netlist
  (37,153 to 36,942 cells, because ABC maps a different input), so it was not
  kept.

::

   FAIL  structure    7 of 8 items passed, 126 s
           fail pending/*: nothing fails under the pending row rdc_top:structure: remove the row
   FAIL  crossings    8 of 9 items passed, 228 s
           fail pending/*: nothing fails under the pending row rdc_top:crossings: remove the row
           note: listed with a reason, and not verified: static/u_slice*.out_flit
   FAIL  gatesim      24 of 25 items passed, 521 s
           fail pending/*: nothing fails under the pending row rdc_top:gatesim: remove the row

Those three lines are from top_fix (``--only structure,gatesim,crossings``);
each fails only on its pending row, and the rows were removed.

Whole run of the top
--------------------

``signoff run signoff/rdc_top.toml -j 7 --record`` on build-s4t's final
database (top_full) ended after 3 hours 11 minutes:

::

   PASS  structure    7 of 7 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 442 s
   PASS  bench        16 of 16 items passed, 477 s
   PASS  rtl          6 of 6 items passed, 487 s
   PASS  coverage     6 of 6 items passed, 651 s
   FAIL  gatesim      24 of 25 items passed, 1619 s
   PASS  mutants      2 of 2 items passed, 2211 s
   OPEN  lvs          6 of 7 items passed, 2754 s
   PASS  crossings    8 of 8 items passed, 5350 s
   PASS  power        4 of 4 items passed, 6367 s
   FAIL  electrical   7 of 13 items passed, 6756 s
   FAIL  slack        21 of 30 items passed, 6757 s
   FAIL  drc          3 of 35 items passed, 8817 s
   FAIL  clocks       13 of 16 items passed, 9391 s
   FAIL  ir           0 of 2 items passed, 9953 s
   FAIL  routing      4 of 47 items passed, 11478 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL rdc_top (not signed off): 20 passed; failed: gatesim, routing, ir, drc, slack, clocks, electrical, levels; open: lvs

- gatesim passed all 24 tests and failed only on its pending row, which the
  run had read before top_fix's result removed it.
- levels compares the slice's last whole run: slice_record reads FAIL (on the
  record row that was removed after it), and the slice's RTL changed during
  this run, when the post-freeze changes were merged. It has its own pending
  row until the slice is run again.
- lvs, drc, routing, slack and electrical fail on the one-round route (643,263
  router markers): 1,669 shorts in lvs, 45,572 deck markers in 32 rules,
  171,703 router violations and 43,298 shorts in the routing check, setup
  -893.4 ps and hold -144.9 ps, 6,352 pins over the slew limit at SS.
- clocks: the clk port registers spread over 166.2 ps at SS against 56.8 ps.
  The strips' leaf trees are balanced to the slices' insertion delay, and the
  port registers within them are not balanced among themselves.
- ir: 3.36% on VDD and 3.60% on VSS against 1.5%, worst at the slices' supply
  pins, with the M9 straps as ideal supplies. The path from the M8 straps
  through the stacked vias to each slice's M5 pins carries each slice's whole
  current.
- The run wrote the top's 18 figures to runs/signoff.csv.

Where the top's IR drop lies
----------------------------

We read the check's own script and results (top_full/ir) against the top's
DEF. Figures marked as a model come from a scratch one-dimensional model of
one strap, which gives the check's four figures within about 1 mV (21.0, 22.7,
9.4 and 7.9 mV against 21.15, 22.66, 10.47 and 7.18 mV); they are estimates,
not sign-off output.

- The check gives each slice 56.3 mW (89.3 mA at 0.63 V) and draws it at one
  terminal per pin shape: the centre of each of the 35 M5 straps of a supply
  pin and its two end stubs. The M9 straps are ideal supplies.
- The drop falls mostly along the slice's 0.12 um M5 straps between the
  nearest M8 strap's stacked vias and those points. The stacks themselves
  (20 or 21 cuts on each of V5 to V7, about 1.4 ohm) take about 1.7 mV, M8 and
  V8 under 1 mV.
- The M8 straps stand every 20 um from the die's edge, and the two slice
  rows are 194.67 um apart, so the straps cross the two rows at different
  places. No M8 strap crosses the centre line of a north slice, whose centre
  terminal is 3.9 um (VDD) or 6.0 um (VSS) from the nearest strap, and no strap
  crosses the north slices' outer 16 to 18 um. The north row drops 21 to
  23 mV, the south row 7 to 10 mV.
- In the model, wider or denser M8 alone gains under 1 mV or fails, and a
  10 um M8 pitch doubles the M6 lost under the straps. A VDD and VSS pair of
  M8 straps on every slice's centre line and at the north slices' edges gives
  about 5.9 mV in the check's terms and about 3.1 mV with the current spread
  evenly along the straps, about 0.9 to 1.1%, for about 2 to 4% more of the M6
  tracks over the slices. A grid placed only on the check's injection points
  would pass the check at 5.3 mV but drop about 56 mV under an even load, so
  the grid is to be sized for the even load.

M6 at the top's global route
----------------------------

The global router counted M6 at about half its tracks (r19). The cause is its
rule for transition layers: where a layer's default via is wider than 0.8 of
the layer's pitch, the router halves that layer's capacity in every routing
cell over a macro's obstruction on the layer below. ASAP7 marks no via as a
default, so the router takes the first via of each layer, and VIA67's M6 shape
is 54 nm wide on the 64 nm pitch (0.84). The slice's abstract blocks all of M5
over the slice, so M6 was halved over all eight slices. The groute stage of the
top now marks every via but VIA67 as a default for the route and removes the
marks before the database is written, and fails if M6 counts under 95% of M7.
The capacity per track and routing cell over one slice, from
scripts/grt_slice_capacity.tcl (grt_slice_capacity):

::

   stock    M6 resource  424126, 2881 tracks, 326 cell edges, 0.45 per track and edge
   stock    M7 resource  939918, 2919 tracks, 322 cell edges, 1.00 per track and edge
   marked   M6 resource  939206, 2881 tracks, 326 cell edges, 1.00 per track and edge

We then routed build-s4t's clock tree database again with the fix (build-m6t,
eight threads). Its slices stand where build-s4t placed them, half a track off
the top's M4 grid, so this route serves only as a comparison with r19 and was
not taken further.

.. list-table:: Top global route on the same clock tree database
   :header-rows: 1

   * - Figure
     - build-s4t (r19)
     - build-m6t
   * - M6 resource
     - 5,429,695
     - 9,539,801
   * - Overflow outside M6
     - 6,902
     - 329
   * - Overflow on M6
     - 90,565
     - 3,898
   * - Wire length (mm)
     - 3,694
     - 3,138
   * - Runtime (minutes)
     - 54.0
     - 25.2
   * - Setup WNS on the global route's parasitics, SS (ps)
     - -928.1
     - -473.6
   * - Horizontal M6 use, columns 0 to 3 (DR10, at most 70%)
     - 18.1, 31.1, 43.7, 31.5%
     - 21.1, 36.1, 43.6, 32.6%

The stage still fails, on 4,227 overflows, most of them on M6.

Of the 4,227 overflows, 3,066 lie in routing cells where the router gives the
layer no capacity at all, and most of them between x = 450 and 650 um, over the
third and fourth slice columns. Where those cells lie against the grid's via
stacks was not yet read.

Slice floorplan trial
---------------------

The slice's detailed route fails in the logic region north of the data row,
where the cells stand at about 47% of the free area and route on M2 to M5
(r13, r20). A first trial (fpA) gave that logic more room by opening the
south band and the read band to placement, keeping the soft blockages of the
feed gap and the pin channels. A partial blockage (``-max_density 40``) in
the two bands failed the detailed placer's row check on the fixed write
buffers inside them (DPL-0004, 1,970 cells), so the bands were left without a
blockage. Cell area after placement, by region (a scratch OpenROAD script on
placed.odb, not kept):

.. list-table:: Cell area after placement (um2)
   :header-rows: 1

   * - Region
     - build-s4 (e5)
     - fpA
   * - South band
     - 188
     - 223
   * - Read band
     - 47
     - 374
   * - Logic region north of the read band
     - 5,454
     - 5,083

Placement and the tree improved (setup -11.9 ps placed and -18.4 ps after
repair, 3,018 hold buffers, against -27.8 ps, -43.0 ps and 3,234), but the
global route failed:

::

   global route 44.7 minutes, 50 congestion iterations, overflow 3203 in 2439 gcells
   channel west of u_data5.u_macro: overflow 314 in 162 gcells
   channel west of u_data7.u_macro: overflow 237 in 135 gcells
   global route SS: setup WNS -1421.1 ps, TNS -46265.3 ps, hold WNS -15.1 ps

The cells in the read band take the tracks on which the read data of all four
channels turn towards the way selects, as the band was kept for. The band
stays blocked, and the trial is not merged. Together with the layer
adjustments of r13 and the tree of r14 this is the third attempt on the 53%
floorplan, and none left the logic region routable. The next candidate takes
the write bus into the pin channels from the north as well, which frees the
south band and the feed gap (about 3,300 um2) but puts every data macro net
through the channel mouths, which DR9 split between the two ends.

Post-freeze RTL at both levels
------------------------------

The two RTL changes that r14 and r15 asked for were made (README, RTL
freeze). Both levels were synthesized and taken to global route on them, the
slice on its present floorplan (build-s5s) and the top against int_dirty's
slice views with its committed floorplan, the M6 fix and the new SDC guard
(build-s5t). Figures at SS in func:

.. list-table:: Post-freeze RTL to global route
   :header-rows: 1

   * - Figure
     - rdc_slice, build-phys/e5 (r14)
     - rdc_slice, build-s5s
     - rdc_top, build-s4t (r19)
     - rdc_top, build-s5t
   * - Setup after placement (ps)
     - -27.8
     - -17.8
     - -53.8
     - -61.8
   * - Setup after the tree and repair (ps)
     - -43.0
     - -50.8
     - -236.8
     - -187.1
   * - Hold buffers after the tree
     - 3,234
     - 3,309
     - 4,660
     - 4,388
   * - Global route overflow
     - 0
     - 0
     - 97,467
     - 3,715 (3,397 on M6)
   * - Setup on the global route (ps)
     - -64.8
     - -95.3
     - -928.1
     - -545.0

The beat gates are gone from the slice's worst paths. Its worst paths on the
global route now run inside the slice, from the data array's move class into
the writeback macro (-95.3 ps), from the engine's decide source into a home
table entry's clock gate (-82.9 ps) and from the egress into a data macro
(-66.2 ps). The guide load of the logic region fell on M2 and rose on M4 and
M5 against e5 (scripts/guide_load.tcl above the read band):

::

   build-s4 (e5)   M2 mean 56.0%, p90 82.8%   M3 48.2%, 68.9%   M4 30.3%, 57.7%   M5 8.4%, 22.2%
   build-s5s       M2 mean 52.2%, p90 75.6%   M3 46.1%, 65.7%   M4 39.7%, 74.4%   M5 15.1%, 33.9%

A detailed route of build-s5s at ten threads shows that it does not, any more
than the earlier routes of this floorplan:

::

   [INFO DRT-0199]   Number of violations = 22707.     (iteration 0, 32.7 minutes)
   [INFO DRT-0199]   Number of violations = 5923.      (iteration 1, 38.3 minutes, 21.9 GB peak)
   [INFO DRT-0199]   Number of violations = 5115.      (iteration 2)

against 22,836 and 5,523 for diag_droute0 and 19,294 and 4,574 for
build-slice (r13). The route went on into its fourth iteration when this
record was written.

The top's remaining overflow lies in the rows under the M8 straps, every
20 um, where the stacked vias from each strap to the slices' M5 supply pins
(1.6 um tall on M6 at every M5 strap) leave the router no horizontal M6
capacity: 2,605 of the 3,715 overflows are in such routing cells, most of them
over the third slice column, which carries the most M6. The stacks are also
the likely weak point of the top's IR drop (below), so the grid over the
slices has to be sized for both at once.

Hand-off and proofs
-------------------

- ``make handoff`` now collects each level's GDS, LEF, SS, TT and FF Liberty,
  netlist, SPEF and a plain SDC of each mode, written back by write_sdc and
  read again by sta on the netlist, with a manifest. It ran on the slice from
  int_dirty's files (build-handoff): 11 files, each SDC session at most
  1.78 GB. ``make handoff`` then ran on both levels from copies of build's
  final files (build-handoff, the top's from build-s4t's one-round route):
  the top's three timing views, its func and shift SDC and both manifests were
  written in 19.6 minutes at two threads and 3.65 GB at most. The top's files
  are those of a dirty route and serve to prove the stages, not for use. In
  int_dirty's folder the TT SPEF is byte for byte the SS one, date line
  included, which suggests that it was copied there rather than written by the
  final stage.
- The issued-flag proof of tb/formal/ had not elaborated since the freeze (a
  renamed port of the class queue). With that port and the new flit_valid
  input connected, its prove task passes in 116 s and its loose task fails at
  step 7 as it must (build-formal). The ready-entry proof passed as it stood.

Next
----

- Top grid: M8 pairs placed from each slice's own edges and centre line
  (a strap pattern of the slice grid rather than of the die), so that both
  rows see the same straps, the stacks reach the ends and the middle of every
  M5 pin strap, and the bands of stacks cost M6 tracks only where they feed a
  slice. Judge it by the global route's M6 overflow and by the IR drop of a
  routed database. A first trial of the pdn stage (pdn6, on build-s5t's
  floorplan) gave the slice grid its own M8 pairs every 18.1 um from each
  slice's lower edge, 1.6 um wide and 0.4 um apart, joined to M9. pdngen then
  left the die's M8 straps off the slices, and every slice of both rows got 11
  pairs, with one at each edge and the centre line 0.1 to 0.3 um from the
  nearest pair, in place of 9 or 10 pairs that missed the north slices' edges
  and centre lines. check_power_grid found both nets in one piece. The pairs
  take 10 to 20% more of the M6 tracks over the slices than before. Neither its
  global route nor its IR drop has been run, so the grid script holds it
  behind the setting pdn_slice_pitch, which is empty in the flow and 18.1 in
  the trial.
- Top clock: balance the port registers of each strip among themselves
  (166 ps of spread at SS), not only against the slices' insertion delay.
- Slice floorplan: bring the write bus in from the north through the pin
  channels and free the south band and the feed gap, judged by global route
  and guide load.

Not done
--------

- A detailed route of build-s5t, since its global route overflows.
- A new grid over the slices for the top's IR drop and M6 capacity.
- A slice floorplan that routes; the north-only write feed is not yet tried.
- A whole sign-off run of the slice on the post-freeze RTL.

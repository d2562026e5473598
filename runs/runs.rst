Runs
====

Runs are named by their output folder under build/. ci-trial 59f5066 is
``make check`` on a fresh clone of that commit. bench_now2 and mutants_now2 are
``signoff run --only bench`` and ``--only mutants`` on commit 54781c6, and
ci-final 2b760c4 is the whole CI (``bash .ci/run``) on a fresh clone, which
passed in 23 minutes, mutants included (27 of 30, 17 of 20). top_place1 and
top_place2 are ``make place-top`` on the placed slice's abstract, and
top_place3 the same against an interim slice view with a clock tree (r07), with
their logs and reports kept under those names. top_cts1 is ``make cts-top`` on
top_place3. These top runs are on the RTL before the request split. ci-int
cfd54ba is the whole CI on a fresh clone of that commit, after the request
split (design review DR14), and passed in 20 minutes. ci-int2 8921b49 and
ci-int3 8ddc8d9 are the same on the frozen RTL, and passed in 21 and 20
minutes. ci-int4 is the same on 309a391, with the phases of r16,
and passed in 22 minutes while a detailed route shared the machine. build-slice is the build
folder of the slice's clock tree and routing stages (r09), on the RTL before the
request split, diag2 a scratch global route of its placed slice, and
slice_function and slice_full are sign-off runs of the slice under
build/signoff. int_slice is ``make final-slice`` on the frozen RTL, stopped
when detailed routing began (r11). From r13 on, build-slice holds the frozen
slice, whose stages up to global route were copied from int_slice, and the
stages of r09 are kept in build-slice/rdc_slice_r09. diag_droute0 is a
scratch detailed route of int_slice's global routes, groute_trials a set of
scratch global routes of its clock tree, and scratch_final2 the final stage and
a TT view tried on the database of diag_droute0. bench_tb3 and bench_tb3_top are the bench of
the slice and of the top on the frozen RTL with the phases for the slice's
survivors, and mut_slice_tb3, mut_top_tb3 and cov_tb3 their mutant and coverage
runs. The mutcopy runs are the bench on mutated copies of the RTL under
build/ (r16). build-phys/e3 to e9 are the slice's cts and
groute stages on copies of int_slice's placement with the clock tree stage of
r14, and build-phys/rdc_slice holds e5's databases. int_dirty is build-int's slice
taken through the final, gds and views stages from diag_droute0's database,
slice_dirty and slice_structure are sign-off runs of it, and flat_mixed is
flat timing of it against the top's clock tree database (r17). scan_top_mixed
is the top's scan shift on the same two databases (r17). probe_m7 and
probe_m7c are scratch global routes of top_cts4 held to M7, build-s4t the top
on wider strips from its floorplan to its first detailed route, with the
slice views of int_dirty, and build-s4u the same placed at a density of 0.40
instead of 0.70 (r19). build-eco is the eco stage tried on int_dirty's route
(r18). build-s4 is the slice of build-phys/e5 in a second full detailed route,
stopped in its second iteration, and slice_record a whole sign-off run of
int_dirty with --record (r20). top_dirty is the first whole sign-off run of the top, on build-s4t, which had not ended when the session closed (r19). flat_s4 is flat timing of int_dirty and build-s4t, both extracted from their final databases (r19). scan_top_s4t is the top's scan shift on build-s4t's
clock tree database with the slice of int_dirty (scripts/scan_shift.py by
hand, 156 of 156 chains pass in 15 minutes). ci-s4 is the whole CI on a fresh clone of
1b03f51, which passed in 28 minutes (mutants 29 of 30 and 19 of 20) while
build-s4t's detailed route ran. top_fix is ``signoff run --only
structure,gatesim,crossings`` of the top with its new entries, and top_full its
whole sign-off run on build-s4t with --record, which ended (r21).
grt_slice_capacity is scripts/grt_slice_capacity.tcl, a global route of one
slice abstract on a die of its size, and build-m6t the groute stage of the top
run again on build-s4t's clock tree database with every M6 track counted. fpA
is the slice taken to global route with its south and read bands open to
placement. build-s5s and build-s5t are the slice and the top on the RTL with
the two post-freeze changes, to global route, and build-s5s's detailed route
was started. build-rtl5 holds the bench, coverage and mutant runs of those
changes (rtl5_slice, rtl5_top, rtl5_mut_slice, rtl5_mut_top under
build/signoff) and their synthesis, and build-formal the proofs of tb/formal/
on them. build-handoff is the hand-off of the slice from int_dirty's files
(r21). ci-s5 is the whole CI on a fresh clone of d79dc8b with an
empty HOME, which passed in 27 minutes (mutants 29 of 30 and 19 of 20) while
build-s5s's detailed route ran. ci-s6 is the same on a2a3ff6, which passed in
23 minutes with the same mutant figures, and ci-s7 on 1cc48db, after the
merges of r23 to r26, passed in 25 minutes with 29 of 30 and 19 of 20. ci-s7b on
b1a3b8c, with the floorplan candidates of r22, passed in 28 minutes, and
ci-s7c on bd7a202, with the top's placement and grid of r27, in 31 minutes,
both with the same mutant figures. build-mut holds the runs of r25:
mut_slice, the slice's mutant run on a7bd9c3, and mut_slice2, mut_top2,
signoff/bench_rdc_top, signoff/bench_rdc_slice and
signoff/coverage_rdc_top on the bench with the new pinned-way tests, with
pinq and the mutcopy runs for the hand-applied faults.
build-eco6 holds copies of
int_dirty's routed and final databases (r26): its rdc_slice folder the final
stage with each corner extracted on its own, probe two scratch incremental
routes stopped at 7.8 GB, eco_stage the eco stage run to its route and stopped,
r18 the touched nets and new markers of build-eco's route, eco92 the Vt swap
round of the 0.92 GHz ECO with its final, GDS and change check, and
signoff/eco_frozen sign-off's frozen check of that round.
build-clk holds the top's clock tree
stage and global route with the tree of r24, from build-s5t's databases:
try1 to try3 on build-s5t's placement, p2 and p3 on a placement with channel
repeaters, wire_run the repeated-wire chains of the cross-die budget, and
flat_try3 flat timing of int_dirty against try3 (r24).
build-grid is the top on 52 and 47 um
strips to its clock tree, and g12, g13 and g14 under it are global routes of
that tree with three versions of the new grid drawn on it by
scripts/grid_swap.tcl. build-grid/swap is an early version of the grid on
build-s5t's clock tree, routed the same way, and build-grid/irtrial holds
build-s4t's routed final database with the new grid, on which ir_grid and
ir_g14 are sign-off's ir check from a scratch configuration (r23).
The machine of these runs was restarted before their work landed, and every
build folder named above went with it. Their figures are the ones recorded at
the time, and each run rebuilds from the commit that its record names.
base7 is the slice rebuilt after the restart from an empty build folder in
the main checkout on dfbe7b1, to global route and through three detailed-route
iterations, with its final stage and slice_record7, its whole sign-off run
(r28).
build-fp7 holds the slice floorplan candidates of r22 made after the
restart: g2, g3 and g4 are the slice to its clock tree with
``SLICE_FLOORPLAN`` g2, g3 and g4, with a short global route of each clock
tree in diag under each, and row is the default floorplan through ci-flow
and its clock tree, with a short global route in row/diag. g4 also holds the
groute stage and a detailed route stopped after its first iteration.

build-grid7 is the top on s7's flow from floorplan to global route, with a copy
of the integration build's slice at its clock tree stage and views (r27).
build-grid7/base is that folder's own rdc_top, p1 the top placed again from its
scan database with the new placement, and g1, ra, p1g and p1w global routes of
base's or p1's tree, with the grid drawn again by scripts/grid_swap.tcl where
it differs.

build-top8 is the top run again by make from its floorplan to global route,
with the egress arbiter gathered into one block of the east strip on one clock
tap, from build-grid7's synthesis and a copy of its slice. Its
p1w folder holds copies of p1's placement and p1w's databases, on which the
paths of r30 were measured (r30).

build-slice8 is a copy of base7's rdc_slice folder in which the slice's clock
tree and global route stages ran again on base7's placement (r29): s1 with the
port budgets read on the final tree and the padding kept, s2 with the macro
clock buffers moved beside their new drivers, stopped before repair, s3 with
setup repaired again on a trial global route, and s4 with hold repaired before
that route. Each run's databases, reports and logs are kept under its name.

full8 is base7's folder copied and run again by make on b57d578 from its
floorplan to a detailed route of 64 iterations, stopped in the eleventh with
21 markers left (r32). build8 is a build folder for 8b51104 holding base7's
stages up to placement and build-slice8/s3's tree and global route, whose
detailed route ran with ``DROUTE_ITERATIONS=11`` and ended clean in its tenth
iteration (r32).

build-eco9 holds the 0.92 GHz ECO of the slice on build8's clean route (r34):
frozen is the copy of build8's final database and router report that it
starts from, rdc_slice the rounds, the final stage, GDS and change check of
the swap and size rounds, with the buffer round's failed session and the
clock round tried on the size round's database, and signoff/eco9_frozen and
signoff/eco9_slack sign-off's frozen and slack checks of that final database,
and sdc_order a timing session of it with the SDC read before and after the
SPEF.

The eco stage trials of r35 ran in build8 with ``make eco-slice THREADS=8``;
build8 and its reports were lost when the machine was replaced during trial
7. drc_b8 is sign-off's drc check alone on a copy of build8's final GDS
without post-route repair. b10s is a new build folder on 841f814, in which
the slice was rebuilt from synthesis to its detailed route (r35). ci-s9 and
ci-s10 are ``bash .ci/run`` on fresh clones of b08b869 and 841f814 with an
empty HOME: both passed (23 and 29 minutes, mutants 29 of 30 and 19 of 20
in each).

b11s and b11t are the build folders of a third machine (r33, r37): b11s the
slice rebuilt from an empty folder on ec73779's flow up to its detailed
route, then its eco stage in two rounds, final stage, views and hand-off
SDC on f136dfd's; b11t the top from synthesis to its global route on b11s's
tree-stage views. b11s2 holds a copy of b11s's stages up to the detailed
route with their keys, and the eco stage of 0a0900c run there (r37).
ci-s11 is ``bash .ci/run`` on a fresh clone of f136dfd
with an empty HOME, which passed in 25.7 minutes (the top's mutants with the
same two survivors as before). ci-s11b is the same on 545ff85, which
passed in 30.5 minutes while the eco stage of b11s2 shared the machine.

b12s and b12s2 each hold a copy of b11s2's stages up to the detailed route
with their keys (r38). In b12s the eco stage of 68e8400 (full route from the
repair's guides) ran, then the final, views and hand-off SDC stages on
06459a6; slice12 is the whole sign-off run of that database on 68e8400's
configuration (``signoff run signoff/rdc_slice.toml -j 5 --record``). In
b12s2 the eco stage of 5203f1a (slow-load buffers from 240 ps on, and the
routing layer range in the route session) ran. ci-s12 is ``bash .ci/run``
on a fresh clone of 5203f1a with an empty HOME, niced beside b12s2's route,
which passed in 34 minutes (the top's mutants 29 of 30 and 19 of 20).
ci-s12b is the same on 9ce32fd, which adds the final stage's layer check
and its bad case to checks-selftest; it passed in 39 minutes, with
def_layers rejecting its bad case. ci-s12c is the same on 36b47b3, which
lists def_layers.py among the final stage's inputs, and passed in 25
minutes.

b13s and b13n are the build folders of a fourth machine (r39). b13s is the
slice on 831de5d's RTL and 767b507's flow, taken from an empty folder to its
global route. b13n is the slice on the mended RTL of 68cfc20 from an empty
folder, to a clean detailed route and into its eco stage, and the top on
the same commit against the slice's tree-stage views, to its global route. ci-s13a is ``bash .ci/run`` on a fresh clone of 767b507
with an empty HOME, which passed in 15.5 minutes, and ci-s13b the same on
e4f9be7, the mended RTL with its tests, which passed in 22 minutes
(the top's mutants 27 of 30 and 17 of 20). ci-s13c is the same on
b384ebf, with the survivors' tests, which passed in 26 minutes (28 of 30
and 17 of 20), and ci-s13d the same on 48dc4e3, with review case 12 moved
to slice 0, which passed in 38 minutes (28 of 30 and 18 of 20). b13e holds
copies of b13n's stages up to its detailed route, in which the eco stage of
6cbf585 ran, and slice13_layout is sign-off's layout checks of b13n's
final database.

b14s, b14t and b14v are build folders of the same machine (r40). b14s is the
slice of 4653374 and 9f357e6 (the reset stage and the eco stage's slow
loads) from an empty folder to its final database, and slice14 sign-off's
run on it, stopped after 16 checks. b14t is a copy of b13e's detailed
route on which the eco stage of 9f357e6 ran up to its repair; its route was
stopped. b14v holds copies of b14s's stages, in which the eco_vt stage of
b54fe3a and the later stages ran, and slice14v is sign-off's whole run on
its final database. h-top14 is the top of the steer changes (860d3c7 and
then 691cc63) against b13n's tree-stage slice views, to its global route, and
h-tb14 the bench, coverage and mutant runs of review case 13. ci-s14a is
``bash .ci/run`` on a fresh clone of c43d8a4 with an empty HOME, which passed
in 19 minutes (the top's mutants 28 of 30 and 19 of 20), ci-s14b the same on
6584a6d, with the second steer round, which passed in 33 minutes beside
layout runs, ci-s14c the same on f3d4873, which passed in 23 minutes, and ci-s14d the
same on b16beda, which passed in 19 minutes.

b15s is the slice of 49a1974 and f9b57dc (the outline cap, the eco_vt clock
slew step and the tree stage's trial route) on a new machine, from an empty
folder, whose first tree stage stopped on GRT-0116 and whose detailed route
ended with 2 markers; its routed.odb is that route's database under the
changed stage of 5f9ce05 (r41). diag holds scratch sessions on its tree
database and the stopped marker repair's script. h-top15 is the top against
b15s's tree-stage views to its global route, and h-tb15 the bench, coverage
and mutant runs of review cases 14 and 15 (slice_mut2, top_mut2, cov_top).
ci-s15a is ``bash .ci/run`` on a fresh clone of bf84fe6 with an empty HOME,
at the lowest priority beside the detailed route, which passed in 50
minutes, ci-s15b the same on 3b48347, which passed in 31 minutes, and
ci-s15c the same on ffd66ec, which passed in 29 minutes beside the eco stage,
and ci-s15d the same on 377cf42, which passed in 29 minutes beside b15e's eco
stage. b15e is a copy of b15s's stages up to the detailed route, in which the
eco stage of e35c538 (the scan enable split) ran.

build-top8b is a copy of build-top8 whose clock tree and global route were run
again by make on the flow of r31, with the earlier stages marked old.
build-top8b/trial_channel is a scratch global route of build-top8's clock tree
with M2 taken out of the centre channel (r31).

build-top9 is a copy of build-top8b whose clock tree and global route were run
again by make with both corners in the clock tree stage and the centre channel
change in the global route (r33). build-top9/run1 holds the first of these
runs, with all six bypass flags clocked early and a 20 ps hold margin, whose
global route failed on overflow. The global route of build-top9's own tree was
stopped unfinished.

b16t, b16u and b16v (r42) are the top from synthesis to global route against
b15e's final slice views, each with b15e's slice copied in: b16t on 089239f,
b16u with the 5% slice derate and the late east port gates, b16v with b16u's
changes, each slice balanced on its own and the registered socket-full copy.
b16u's detailed route was stopped in its first iteration. b15e/eco92_first
and b15e/eco92 are the slice's two 0.92 GHz ECO runs, slice_eco16 to
slice_eco16d the sign-off runs on them, targets16 ``make targets`` on b15e's
floorplan, port_srams16 scripts/slice_port_srams.tcl on b15e's final slice,
known16 ``make known-misses``, and h-rtl16 the workload seed runs and the
socket-full trial. ci-s16a is the whole CI on a fresh clone of cc08ad5, which
passed in about 20 minutes at the lowest priority beside the top's detailed
route and the slice's ECO sign-off, and ci-s16b the same on d516b8b, which
passed in 19 minutes alone.

h-rtl17 (r43) is the build folder of the egress scheduler change: its
synthesis (rdc_top), the sign-off runs h-rtl17-bench, h-rtl17-bench-slice,
coverage_rdc_top, mutants_rdc_top and h-rtl17-early under signoff/, the
benches with --record h-rtl17-record-slice, h-rtl17-record-slice-eco and
h-rtl17-record-top, and h-rtl17-bench-main, sign-off's bench with the new
workload test on a copy of 1a1db89's RTL.
h-rtl17-seeds is ``make workload-seeds`` on the change, h-rtl17-seeds-main
the same 640 seeds on 1a1db89, and the h-rtl17-trial folders the seed runs
of the mends that were tried and not kept.

b17t, b17u and b17v (r44) are the top on b15e's final slice views. b17t is
b16u's tree routed again with the grid's M6 patches taken out of the global
route's capacity and the repair after it, b17u the same flow from the pdn stage
on with the cuts under every slice strap thinned, and b17v that flow from
synthesis on the RTL of r43. b17u's detailed route ran at 10 threads. diag17
holds the scratch scripts that measured the patches, the guides in their rows,
the nets of the overflow and the strips' cell density. ci-s17a is the whole
CI on a fresh clone of dfdce11, which passed in 19 minutes at the lowest
priority beside b17u's detailed route and b17v, and ci-s17b the same on
c8a6dc3, which passed in 20 minutes beside the route.

slice18 and slice_eco18 (r45) are the whole sign-off runs of b15e's slice and
its 0.92 GHz ECO on the present bench, from a checkout of 9450353, under
b15e/signoff. b18a (r45) is the top from placement on the RTL of r43 and b15e's
final slice views, with the egress block at 20% of its area and the global
route's repair in two rounds; its groute log holds the second try, after the
first stopped in repair_design, and its global route database is
rdc_top/groute_congested.odb, since the stage failed its overflow limit (r45). diag18 holds the scratch scripts of the
east strip's cell census and the path locations. ci-s18a is the whole CI on a
fresh clone of the landing commit.

b19s (r46) is the slice from an empty folder on a new machine, whose build
folders were all lost with the last one: ``make final-slice`` on b4c5ffb at 8
threads to the global route and on 2b5392d at 12 threads from the detailed
route on. b19s_droute_first.log is its first detailed route, whose stage
stopped after the route on a closed channel. slice19 is its whole sign-off
run, under b19s/signoff. mut19 is ``signoff run --only mutants`` of the slice
on b4c5ffb, and mut19h the bench runs of review case 16 on mutated copies of
the RTL. b19a and b19b (r46) are the top from its floorplan on b19s's
tree-stage views, with the global route of 8421888, the egress block at 20% and
35% of its area. ci-s19a is the whole CI on a fresh clone of 8421888.

One row per layout run that decided something. WNS, TNS and hold are at SS in mode
func with ideal clocks before the clock tree, in ps; area is the standard-cell
area in um2. From the clock tree on, clocks are propagated and hold is given at
the worse of SS and FF. A dash means the run did not reach that figure. top_groute2 is the
second ``make groute-top`` on top_cts1, whose log is kept under that name. top_place4 to
top_place6, top_cts3, top_cts4 and top_groute3 are the top on the frozen RTL against slice views
from int_slice's clock tree (r15). Their hold figures are at SS only, and the first-route overflow
is that of a global route without rounds against overflow, run on the placed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - real (first RTL)
     - rdc_slice
     - placement
     - -893.8
     - -2,107,896
     - +40.3
     - -
     - -
     - 5,679
     - r02
   * - slice_timing
     - rdc_slice
     - placement
     - -26.3
     - -4,500
     - +29
     - -
     - -
     - -
     - r02
   * - mk
     - rdc_slice
     - global route (stopped)
     - -86.2
     - -25,300
     - +29.4
     - about 24,500
     - -
     - 4,838
     - r04
   * - real
     - rdc_top
     - detailed placement (failed)
     - -
     - -
     - -
     - -
     - -
     - 5,532
     - r05
   * - ci-trial 59f5066
     - rdc_slice
     - placement
     - -26.0
     - -4,281
     - +30.3
     - -
     - -
     - 4,966
     - r02
   * - top_place1
     - rdc_top
     - placement
     - -179.2
     - -9,181
     - +23.7
     - -
     - -
     - 11,121
     - r07
   * - top_place2
     - rdc_top
     - placement
     - -52.1
     - -123
     - +19.7
     - -
     - -
     - 10,929
     - r07
   * - ci-int cfd54ba
     - rdc_slice
     - placement
     - -10.0
     - -199
     - +20.2
     - -
     - -
     - 4,762
     - r08
   * - build-slice
     - rdc_slice
     - placement
     - -21.2
     - -2,449
     - +22.1
     - 0 (diag2, placed)
     - -
     - -
     - r09
   * - build-slice
     - rdc_slice
     - clock tree, repaired
     - -97.2
     - -41,390
     - -6.4 (FF)
     - -
     - -
     - -
     - r09
   * - build-slice
     - rdc_slice
     - global route
     - -160.2
     - -219,228
     - -24.9 (FF)
     - 0
     - -
     - -
     - r09
   * - top_place3
     - rdc_top
     - placement
     - -171.5
     - -5,441
     - +19.7
     - -
     - -
     - -
     - r07
   * - top_cts1
     - rdc_top
     - clock tree
     - -366.2
     - -142,302
     - +2.4
     - -
     - -
     - -
     - r10
   * - top_groute2
     - rdc_top
     - global route (stopped)
     - -
     - -
     - -
     - not reported
     - -
     - -
     - r12
   * - top_place4
     - rdc_top
     - placement
     - -281.1
     - -107,620
     - +21.7
     - 857,277 (first route)
     - -
     - -
     - r15
   * - top_place5
     - rdc_top
     - placement
     - -229.9
     - -38,322
     - +21.7
     - 1,251,546 (first route)
     - -
     - -
     - r15
   * - top_cts3
     - rdc_top
     - clock tree, repaired
     - -314.7
     - -197,092
     - +7.3
     - -
     - -
     - -
     - r15
   * - top_groute3
     - rdc_top
     - global route on top_cts3 (stopped)
     - -
     - -
     - -
     - not reported
     - -
     - -
     - r15
   * - top_place6
     - rdc_top
     - placement
     - -119.2
     - -5,006
     - +19.8
     - 43,028 (first route, M2 to M8)
     - -
     - -
     - r15
   * - top_cts4
     - rdc_top
     - clock tree, repaired
     - -283.2
     - -70,160
     - +6.9
     - -
     - -
     - -
     - r15
   * - top_groute4
     - rdc_top
     - global route on top_cts4, M2 to M8, 8 rounds
     - -
     - -
     - -
     - 9,494
     - -
     - -
     - r15
   * - int_slice
     - rdc_slice
     - placement
     - -27.8
     - -9,644
     - +20.3
     - -
     - -
     - 4,769
     - r11
   * - int_slice
     - rdc_slice
     - clock tree, repaired
     - -122.3
     - -28,218
     - +3.0 (FF)
     - -
     - -
     - -
     - r11
   * - int_slice
     - rdc_slice
     - global route (stopped before detailed route)
     - -165.4
     - -167,332
     - -29.7 (FF)
     - 0
     - -
     - -
     - r11
   * - diag_droute0
     - rdc_slice
     - detailed route, two iterations (scratch)
     - -
     - -
     - -
     - 0
     - 5,523
     - -
     - r13
   * - build-slice
     - rdc_slice
     - global route, clock on M4-M5
     - -160.0
     - -166,559
     - -4.0 (FF)
     - 0
     - -
     - -
     - r13
   * - build-slice
     - rdc_slice
     - detailed route (running)
     - -
     - -
     - -
     - 0
     - 4,574 after iteration 1
     - -
     - r13
   * - build-phys/e3
     - rdc_slice
     - global route
     - -122.1
     - -39,661
     - -33.0 (FF)
     - 0
     - -
     - -
     - r14
   * - build-phys/e4
     - rdc_slice
     - global route
     - -80.0
     - -7,429
     - -20.4 (FF)
     - 0
     - -
     - -
     - r14
   * - build-phys/e5
     - rdc_slice
     - clock tree, repaired
     - -43.0
     - -116
     - +1.3 (FF)
     - -
     - -
     - -
     - r14
   * - build-phys/e5
     - rdc_slice
     - global route
     - -64.8
     - -2,540
     - -30.0 (FF)
     - 0
     - -
     - -
     - r14
   * - build-phys/e7
     - rdc_slice
     - global route
     - -109.4
     - -25,600
     - -26.3 (FF)
     - 0
     - -
     - -
     - r14
   * - build-phys/e8
     - rdc_slice
     - global route
     - -74.6
     - -10,850
     - -28.5 (FF)
     - 0
     - -
     - -
     - r14
   * - int_dirty
     - rdc_slice
     - final and GDS, from diag_droute0's database
     - -157.3
     - -182,493
     - -21.5 (FF)
     - 0
     - 5,523 (router), 147 (deck)
     - 6,187
     - r17
   * - slice_dirty
     - rdc_slice
     - whole sign-off run of int_dirty
     - -157.3
     - -169,000
     - -21.5 (FF)
     - -
     - 147
     - 6,187
     - r17
   * - flat_mixed
     - rdc_top and rdc_slice
     - flat timing, slice extracted, top estimated after its tree
     - -259.2
     - -280,276
     - +15.0 (FF)
     - -
     - -
     - -
     - r17
   * - build-eco
     - rdc_slice
     - eco stage on int_dirty's route, one router iteration, failed on its marker rule
     - -131.4
     - -121,500
     - +4.9 (FF)
     - -
     - 11,051 (router)
     - -
     - r18
   * - probe_m7
     - rdc_top
     - first global route of top_cts4 held to M7
     - -
     - -
     - -
     - 944,116
     - -
     - -
     - r19
   * - build-s4t
     - rdc_top
     - placed, 55 and 65 um strips
     - -53.8
     - -910
     - +22.8
     - -
     - -
     - -
     - r19
   * - build-s4t
     - rdc_top
     - clock tree
     - -236.8
     - -59,373
     - +9.7
     - -
     - -
     - -
     - r19
   * - build-s4t
     - rdc_top
     - global route, 8 rounds
     - -928.1
     - -493,065
     - -117.8
     - 6,902 outside M6, 90,565 on M6
     - -
     - -
     - r19
   * - build-s4u
     - rdc_top
     - global route, placed at a density of 0.40
     - -820.9
     - -293,485
     - -53.5
     - 6,563 outside M6, 95,529 on M6
     - -
     - -
     - r19
   * - build-s4
     - rdc_slice
     - detailed route on build-phys/e5, stopped in the second iteration
     - -
     - -
     - -
     - 0
     - 23,420 (router, first iteration)
     - -
     - r20
   * - slice_record
     - rdc_slice
     - whole sign-off run of int_dirty with --record
     - -157.3
     - -169,000
     - -21.5 (FF)
     - -
     - 147
     - 6,187
     - r20
   * - build-s4t
     - rdc_top
     - detailed route, one round, slices moved onto the M4 tracks
     - -
     - -
     - -
     - 6,902 outside M6
     - 643,263 (router)
     - -
     - r19
   * - build-s4t
     - rdc_top
     - final and GDS, from the one-round route
     - -893.4
     - -872,742
     - -144.7 (FF)
     - -
     - 643,263 (router)
     - -
     - r19
   * - flat_s4
     - rdc_top and rdc_slice
     - flat timing, both levels extracted from their final databases
     - -1,025.7
     - -3,736,970
     - +15.0 (FF)
     - -
     - -
     - -
     - r19
   * - build-m6t
     - rdc_top
     - global route of build-s4t's clock tree with every M6 track counted
     - -473.6
     - -133,592
     - -207.9
     - 4,227 (3,898 on M6)
     - -
     - -
     - r21
   * - fpA
     - rdc_slice
     - global route, south and read bands open to placement
     - -1,421.1
     - -46,265
     - -21.3 (FF)
     - 3,203
     - -
     - -
     - r21
   * - build-s5s
     - rdc_slice
     - global route, post-freeze RTL
     - -95.3
     - -22,001
     - -43.9
     - 0
     - -
     - -
     - r21
   * - build-s5t
     - rdc_top
     - global route, post-freeze RTL, every M6 track counted
     - -545.0
     - -75,848
     - -311.3
     - 3,715 (3,397 on M6)
     - -
     - -
     - r21
   * - top_full
     - rdc_top
     - whole sign-off run of build-s4t with --record
     - -893.4
     - -870,400
     - -144.9 (FF)
     - -
     - 45,572
     - 10,288
     - r21

   * - build-eco6/eco92
     - rdc_slice
     - Vt swap round of the 0.92 GHz ECO on int_dirty, at 1.086 ns
     - -147.3
     - -124,806
     - -21.5 (FF)
     - -
     - 5,523 (router, unchanged)
     - -
     - r26
   * - build-clk/try3
     - rdc_top
     - global route, tree of r24
     - -472.4
     - -98,966
     - -44.3
     - 3,875 (3,582 on M6)
     - -
     - -
     - r24
   * - build-clk/p2
     - rdc_top
     - global route, channel repeaters
     - -520.8
     - -106,647
     - -107.8
     - 4,348 (3,861 on M6)
     - -
     - -
     - r24
   * - build-grid/swap
     - rdc_top
     - global route of build-s5t's clock tree with an early slice-relative grid
     - -483.9
     - -76,693
     - -118.6
     - 272 (95 on M6)
     - -
     - -
     - r23
   * - build-grid/g12
     - rdc_top
     - global route, 52 and 47 um strips, slice-relative grid
     - -496.4
     - -84,049
     - -48.9
     - 133 (59 on M6)
     - -
     - -
     - r23
   * - build-grid/g14
     - rdc_top
     - global route, 52 and 47 um strips, committed grid
     - -483.6
     - -68,567
     - -62.7
     - 144 (59 on M6)
     - -
     - -
     - r23
   * - build-fp7/g2/diag
     - rdc_slice
     - short global route, floorplan G2
     - -167.6
     - -68,136
     - -66.8 (FF)
     - 1,798
     - -
     - -
     - r22
   * - build-fp7/g3/diag
     - rdc_slice
     - short global route, floorplan G3
     - -206.0
     - -47,544
     - -39.3
     - 972
     - -
     - -
     - r22
   * - build-fp7/g4/diag
     - rdc_slice
     - short global route, floorplan G4
     - -119.9
     - -31,453
     - -29.2 (FF)
     - 863
     - -
     - -
     - r22
   * - build-fp7/g4
     - rdc_slice
     - global route, floorplan G4
     - -155.0
     - -15,727
     - -26.6 (FF)
     - 0
     - -
     - -
     - r22
   * - build-fp7/row/diag
     - rdc_slice
     - short global route, row floorplan
     - -89.0
     - -25,933
     - -44.8
     - 682
     - -
     - -
     - r22
   * - build-grid7/base
     - rdc_top
     - global route, committed flow of s7
     - -502.7
     - -89,941
     - -62.0 (SS only)
     - 46 (18 on M6)
     - -
     - -
     - r27
   * - build-grid7/g1
     - rdc_top
     - global route of base's tree, centre-line cuts thinned
     - -505.3
     - -90,958
     - -76.9 (FF)
     - 91 (27 on M6)
     - -
     - -
     - r27
   * - build-grid7/ra
     - rdc_top
     - global route of base's tree, resistance-aware layers
     - -477.2
     - -83,406
     - -29.9
     - 46 (19 on M6)
     - -
     - -
     - r27
   * - build-grid7/p1g
     - rdc_top
     - global route, density 0.40 and straight exits, centre line thinned
     - -413.3
     - -61,969
     - -69.7 (FF)
     - 1 (on M6)
     - -
     - -
     - r27
   * - build-grid7/p1w
     - rdc_top
     - global route, committed flow of r27
     - -377.3
     - -62,364
     - -20.7
     - 1 (on M6)
     - -
     - -
     - r27
   * - base7
     - rdc_slice
     - global route, row floorplan, post-freeze RTL, from an empty build folder
     - -95.3
     - -22,001
     - -43.9
     - 0
     - -
     - -
     - r28
   * - base7
     - rdc_slice
     - detailed route, three iterations
     - -
     - -
     - -
     - -
     - 5,115 (router)
     - -
     - r28
   * - full8
     - rdc_slice
     - detailed route, ten iterations, stopped in the eleventh
     - -
     - -
     - -
     - -
     - 21 (router)
     - -
     - r32
   * - build8
     - rdc_slice
     - detailed route, clean in the tenth iteration
     - -
     - -
     - -
     - -
     - 0 (router)
     - -
     - r32
   * - build-eco9
     - rdc_slice
     - build8's final database at 1.086 ns, the ECO's start
     - -96.0
     - -38,620
     - -10.8 (FF)
     - -
     - 0 (router)
     - -
     - r34
   * - build-eco9
     - rdc_slice
     - ECO round 1 (swap) at 1.086 ns
     - -12.9
     - -1,150
     - -10.8 (FF)
     - -
     - 0 (router)
     - -
     - r34
   * - build-eco9
     - rdc_slice
     - ECO round 2 (size) at 1.086 ns, routed with three repair passes
     - -13.0
     - -40
     - +5.4 (FF)
     - -
     - 0 (router)
     - -
     - r34
   * - build-eco9
     - rdc_slice
     - ECO final of the swap and size rounds, sign-off's slack check (eco9_slack)
     - -26.7
     - -1,755
     - +5.6
     - -
     - -
     - -
     - r34
   * - build8
     - rdc_slice
     - eco stage trial 2, batches of 200 nets
     - -18.5
     - -
     - +5.6 (FF)
     - -
     - 74 new (router)
     - -
     - r35
   * - build8
     - rdc_slice
     - eco stage trial 4, one batch and repair passes
     - -17.8
     - -
     - +5.6 (FF)
     - -
     - 1 new (router)
     - -
     - r35
   * - build8
     - rdc_slice
     - eco stage trial 6, SDC after SPEF, fanout 40
     - -100.9
     - -6,000
     - +4.9 (FF)
     - -
     - 0 (router)
     - -
     - r35
   * - drc_b8
     - rdc_slice
     - sign-off's drc check on build8's final GDS without post-route repair
     - -
     - -
     - -
     - -
     - 0 judged, 73 of 361 windows
     - -
     - r35
   * - b10s
     - rdc_slice
     - rebuilt from an empty folder on 841f814, detailed route clean in the tenth iteration
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - r35
   * - build-top8
     - rdc_top
     - clock tree, arbiter in one block on one tap
     - -212.3
     - -47,598
     - +9.9
     - -
     - -
     - -
     - r30
   * - build-top8
     - rdc_top
     - global route, arbiter in one block on one tap
     - -109.7
     - -1,954
     - -22.1
     - 0
     - -
     - -
     - r30
   * - build-slice8/s1
     - rdc_slice
     - global route, port budgets read on the final tree, padding kept
     - -122.5
     - -21,278
     - -8.2 (FF)
     - 0
     - -
     - -
     - r29
   * - build-slice8/s3
     - rdc_slice
     - global route, setup repaired again on a trial global route
     - -1.5
     - -1.7
     - -14.0 (FF)
     - 0
     - -
     - -
     - r29
   * - build-slice8/s4
     - rdc_slice
     - clock tree, hold repaired before the trial route, stopped in the trial route after 28 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - r29
   * - build-top8b
     - rdc_top
     - clock tree, early request flags, port register pads, hold on M6
     - -223.8
     - -56,927
     - +7.5
     - -
     - -
     - -
     - r31
   * - build-top8b
     - rdc_top
     - global route of that tree
     - -105.1
     - -494
     - -22.3 (FF)
     - 0
     - -
     - -
     - r31
   * - build-top8b/trial_channel
     - rdc_top
     - global route of build-top8's tree, M2 0.9 in the centre channel
     - -104.2
     - -1,397
     - -22.7
     - 0
     - -
     - -
     - r31
   * - build-top9/run1
     - rdc_top
     - clock tree, six early bypass flags, hold at SS and FF with a 20 ps margin
     - -223.8
     - -50,680
     - -36.0 (FF)
     - -
     - -
     - -
     - r33
   * - build-top9/run1
     - rdc_top
     - global route of that tree, M2 0.9 in the centre channel, failed on overflow
     - -175.5
     - -22,105
     - -32.5 (FF)
     - 3
     - -
     - -
     - r33
   * - build-top9
     - rdc_top
     - clock tree, early request flags, hold at SS and FF with a 10 ps margin
     - -223.8
     - -48,401
     - +6.2 (FF)
     - -
     - -
     - -
     - r33
   * - build-top9
     - rdc_top
     - global route of that tree, stopped in its eighth round against overflow
     - -
     - -
     - -
     - -
     - -
     - -
     - r33
   * - b12s
     - rdc_slice
     - eco stage with the full route from the repair's guides, 0 markers, 1,853 nets on M6 (slice12)
     - +20.6
     - 0
     - +3.6 (FF)
     - -
     - 0
     - 6,252
     - r38
   * - b13s
     - rdc_slice
     - global route on 831de5d's RTL, the earlier figures repeated on a new machine
     - -1.5
     - -1.7
     - +7.9 (SS), -14.0 (FF)
     - 0
     - -
     - -
     - r39
   * - b13n
     - rdc_slice
     - global route of the mended RTL (68cfc20)
     - -27.2
     - -640
     - -2.5 (SS), -11.9 (FF)
     - 0
     - -
     - -
     - r39
   * - b13n
     - rdc_slice
     - detailed route of the mended RTL, 0 violations after 21 iterations
     - -
     - -
     - -
     - -
     - 0
     - -
     - r39
   * - b13n
     - rdc_top
     - global route of the mended RTL against the slice's tree views, stage failed on overflow
     - -286.8
     - -81,009
     - -4.1 (SS), -1.1 (FF)
     - 2
     - -
     - -
     - r39
   * - b14s
     - rdc_slice
     - global route of the mended RTL with the reset stage (4653374)
     - -37.9
     - -724
     - +13.5 (SS), -3.6 (FF)
     - 0
     - -
     - -
     - r40
   * - b14s
     - rdc_slice
     - eco stage after its full route, 0 markers (slice14 reads the same -4.0 ps)
     - -4.0
     - -4
     - +14.2 (SS), +3.5 (FF)
     - -
     - 0
     - -
     - r40
   * - h-top14
     - rdc_top
     - global route of the first steer round (860d3c7), stage failed on overflow
     - -150.0
     - -84,000
     - +3.0 (SS), -0.5 (FF)
     - 1
     - -
     - -
     - r40
   * - h-top14
     - rdc_top
     - global route of the second steer round (587db10, two scan pins moved by hand), stage failed on overflow
     - -97.6
     - -43,200
     - -11.7 (SS), -13.9 (FF)
     - 4
     - -
     - -
     - r40
   * - b14v
     - rdc_slice
     - final database after eco_vt, sign-off FAIL on mutants, clocks and goals (slice14w)
     - +1.9
     - 0
     - +14.2 (SS), +3.5 (FF)
     - -
     - 0
     - 6,971
     - r40
   * - b15s
     - rdc_slice
     - placement
     - -26.9
     - -2,610
     - +26.4
     - -
     - -
     - 19,743
     - r41
   * - b15s
     - rdc_slice
     - global route
     - -21.8
     - -78.5
     - -11.0 (FF)
     - 0
     - -
     - -
     - r41
   * - b15s
     - rdc_slice
     - detailed route, 64 iterations
     - -
     - -
     - -
     - -
     - 2
     - -
     - r41
   * - h-top15
     - rdc_top
     - global route on b15s's tree views
     - -222.4
     - -91,300
     - -12.0 (SS), -5.8 (FF)
     - 2
     - -
     - -
     - r41
   * - b16t
     - rdc_top
     - placement
     - -100.9
     - -1,404
     - +21.5
     - -
     - -
     - -
     - r42
   * - b16t
     - rdc_top
     - global route
     - -216.5
     - -99,201
     - -9.5
     - 3
     - -
     - -
     - r42
   * - b16u
     - rdc_top
     - placement
     - -99.2
     - -789
     - +21.5
     - -
     - -
     - -
     - r42
   * - b16u
     - rdc_top
     - clock tree
     - -207.3
     - -59,263
     - +6.7 (FF)
     - -
     - -
     - -
     - r42
   * - b16u
     - rdc_top
     - global route
     - -182.4
     - -90,781
     - -8.8
     - 3
     - -
     - -
     - r42
   * - b16v
     - rdc_top
     - clock tree
     - -196.8
     - -12,365
     - -24.3 (FF)
     - -
     - -
     - -
     - r42
   * - b16v
     - rdc_top
     - global route
     - -235.8
     - -97,800
     - -23.6 (FF)
     - 4
     - -
     - -
     - r42
   * - h-rtl17
     - rdc_top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 4,863
     - r43
   * - b17t
     - rdc_top
     - global route
     - -39.9
     - -286
     - +10.0
     - 329
     - -
     - -
     - r44
   * - b17u
     - rdc_top
     - global route
     - -11.4
     - -33
     - +9.7
     - 8
     - -
     - -
     - r44
   * - b17v
     - rdc_top
     - clock tree
     - -171.2
     - -47,177
     - -44.9 (FF)
     - -
     - -
     - -
     - r44
   * - b17v
     - rdc_top
     - global route
     - -84.1
     - -976
     - +8.9
     - 10
     - -
     - -
     - r44
   * - b17u
     - rdc_top
     - detailed route, iteration 12
     - -
     - -
     - -
     - -
     - 1,986
     - -
     - r44
   * - b18a
     - rdc_top
     - placement
     - -31.6
     - -184
     - +20.1
     - -
     - -
     - -
     - r45
   * - b18a
     - rdc_top
     - clock tree
     - -173.3
     - -47,987
     - -44.9 (FF)
     - -
     - -
     - -
     - r45
   * - b18a
     - rdc_top
     - global route, first repair round
     - -79.3
     - -10,530
     - -35.9 (FF)
     - 163
     - -
     - -
     - r45
   * - b18a
     - rdc_top
     - global route, second repair round
     - -105.8
     - -7,407
     - +8.8 (FF)
     - 163
     - -
     - -
     - r45
   * - b19a
     - rdc_top
     - placement, tree-stage slice views
     - -41.1
     - -134
     - +20.1
     - -
     - -
     - -
     - r46
   * - b19a
     - rdc_top
     - clock tree
     - -196.6
     - -45,101
     - -44.8 (FF)
     - -
     - -
     - -
     - r46
   * - b19a
     - rdc_top
     - global route after repair, 24 rounds against overflow
     - -13.7
     - -28
     - +9.6 (FF)
     - 0
     - -
     - -
     - r46
   * - b19b
     - rdc_top
     - global route after repair, egress block at 35%
     - -52.5
     - -4,727
     - +9.5 (FF)
     - 1
     - -
     - -
     - r46
   * - b19s
     - rdc_slice
     - global route, from an empty folder
     - -21.8
     - -79
     - -11.0 (FF)
     - 0
     - -
     - -
     - r46
   * - b19s
     - rdc_slice
     - final, after the eco and eco_vt stages
     - +13.4
     - 0
     - +3.9 (FF)
     - -
     - 0
     - 7,007
     - r46

Post-route ECO of the slice
===========================

The flow repairs hold once, after the clock tree, and nothing repairs slew
after routing. On the routed slice that sign-off judged (slice_dirty, r17),
global and detailed routing had taken the hold margin and more: hold missed
by 21.5 ps at FF on 246 endpoints, the worst of them scan inputs (SI) of the
egress registers, and 170 pins at SS were over the 0.32 ns slew limit, up to
0.439 ns. Setup missed by 157.3 ps at SS. We added an eco stage after droute
that repairs the routed database on extracted parasitics and routes only what
changed. Until its route holds the marker count (below), the final stage still
reads the detailed route, and the eco stage is a target of its own
(``make eco-slice``).

The stage
---------

- Both timing corners are loaded, and the nets named like an instance are
  renamed as in the final stage. Extraction rewrites every wire and drops the
  router's patches (72,927 patch shapes on routed.odb, none left after
  extract_parasitics), so it runs in a session of its own on a copy of the
  database, and the stage reads back the SPEF for SS and FF.
- The resizer re-estimates the nets that it changes from placement. On the
  global route estimates repair_design stopped with RSZ-0074 (``found route to
  3 pins, expected 4``), because the guides of a detailed route do not reach
  every pin.
- repair_design, then repair_timing -setup on the worst endpoint at SS for at
  most 10 passes, then repair_timing -hold at both corners with the 6 ps
  margin of the clock tree stage. Endpoints that hold repair leaves get a
  BUFx2 RVT each, where setup has 20 ps to spare.
- Unchanged cells are locked around detailed_placement, so only new and
  resized cells move.
- Between ``global_route -start_incremental`` and ``-end_incremental`` the
  wires of every net whose pins changed, or whose cells were added, resized or
  moved, are destroyed, and detailed_route routes them.
- The router's markers after the ECO may not exceed those that the detailed
  route stage reported for routed.odb (reports/droute_drc.rpt), or the stage
  fails and keeps eco_violations.odb.

The settings are in the ECO section of each level's settings. The top has the
same section, with its own layer adjustments and the 10 ps hold margin of its
clock tree stage, but the stage has not run on the top.

The test run
------------

The test database in build-eco is the routed slice of slice_dirty, the
scratch route diag_droute0, stopped after its second iteration (r13). Its
routed.odb is byte for byte that route's database, and we copied that route's
marker report (5,523 markers) into build-eco as reports/droute_drc.rpt. The
stage ran directly, not by make, with four threads and
``ECO_ROUTE_ITERATIONS=0``, which stops the router after its first
iteration (``-droute_end_iter`` counts from 0, so 1 gives two). That
iteration alone takes most of an hour here, because the router checks every
routing window of the die, and on this unfinished route each further one
would search and repair the old markers as well. An earlier run with the same
repair figures was stopped at 40% of its route to free memory for the top's
route, and the run below started again from routed.odb.

Results
-------

The stage took 73.8 minutes, 66.2 of them in detailed_route, with a peak of
20.7 GB (reports/eco.txt and logs/eco.log of build-eco). Repair added 722
hold buffers and 18 repair buffers, resized 530 cells (1.05%, 528 of the
resizer's 533 were Vt swaps from RVT to LVT), and legalization moved 203 of the
resized cells (0.40%). No endpoint was left for the hand-placed delay buffers.
1,924 nets lost their wires for the incremental route, and no DRT-1231 came.

.. list-table:: build-eco, extracted parasitics (reports/eco_before.txt and eco_after.txt)
   :header-rows: 1

   * - Figure
     - Before
     - After repair, changed nets estimated
     - After the route, extracted
   * - Setup WNS at SS (ps)
     - -157.3
     - -131.6
     - -131.4
   * - Setup TNS at SS (ns)
     - -182.5
     - -79.0
     - -121.5
   * - Hold WNS at SS / FF (ps)
     - +1.4 / -21.5
     - +19.4 / +6.0
     - +19.7 / +4.9
   * - Violating endpoints, hold / setup
     - 246 / 4,113
     - not counted
     - 0 / 3,464
   * - Pins over max slew, SS / FF
     - 170 / 144
     - not counted
     - 52 / 76
   * - Pins over max capacitance
     - 0
     - not counted
     - 0
   * - Router markers
     - 5,523
     - not counted
     - 11,051

The before figures equal those of sign-off on slice_dirty (setup -157.3 ps,
hold -21.5 ps, 170 slew pins at SS). Hold is met at both corners after the
route, 1.1 ps inside the 6 ps margin at FF. Slew fell by two thirds but not to
zero. repair_design found only 13 nets to buffer, and the hold buffers drive
new wires of their own, so the FF count now exceeds the SS count. Setup gained
26 ps from one endpoint's worth of repair, and the extracted TNS came out 42 ns
worse than the estimate of the changed nets.

The router ended its one iteration with twice the markers it started from,
so the stage failed as it should and kept build-eco's database as
eco_violations.odb::

   [INFO DRT-0199]   Number of violations = 11051.
   Error: run.tcl, 2 the ECO route has 11051 router markers against 5523 before

Shorts grew from 652 to 3,042 and M2 end-of-line keep-outs from 2,769 to
4,431. The comparison is not like for like here, since the 5,523 came out of
a second search-and-repair iteration and the ECO's route ran one, on a
database whose old markers it then had to check and repair across the die.
Which of the new markers lie on the 1,924 rerouted nets has not been sorted.

Open
----

- There is no eco.odb, so the final stage and sign-off's slack and
  electrical checks were not run on the result.
- The stage has not run on a clean route, where its real use lies, nor on
  the top, nor through make (``make -n eco-slice`` lists the stages in the
  expected order).
- The marker rule and the per-corner slew counts were not seen to fail on a
  made-up bad input. The marker rule failed on the test run above.
- Hold repair used the changed nets' placement estimates, and the route
  took back 1.1 ps at FF. The margin covers that on this run only.
- Setup repair works on the worst endpoint alone, and the extracted TNS
  shows the estimates were optimistic. A wider pass and a second repair
  round on the extracted route have not been tried.

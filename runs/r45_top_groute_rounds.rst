The slice on the present bench, and the top with a wider egress block and repair in rounds
==========================================================================================

This record covers the work after r44. The slice runs are on b15e's signed-off
databases, the top runs (b18a) on the RTL of r43 and b15e's final slice views.

The slice on the present bench
------------------------------

The slice's whole sign-off runs (slice15f and slice_eco16d) predate the
workload test's two extra orders of the hits (r43). Both were run again,
whole, from a checkout of 9450353 on the same databases, at four jobs::

   SIGNOFF PASS rdc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (slice18, 57 minutes)
   SIGNOFF PASS rdc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults          (slice_eco18, 56 minutes)

Their figures equal those of slice15f and slice_eco16d, bench_cycles
89,462 included, and both passed the record check against runs/signoff.csv.
Mutants are 26 of 30 and 19 of 20 in both, with the same survivors (1, 3, 5
and 8 of the whole draw, 101 of the control draw). Survivor 5 was not named
in the README's open items before; it is now.

The egress block of the east strip
----------------------------------

b17u's detailed route left 1,935 of its 1,986 markers after iteration 12 in
the middle of the east strip (r44). A census of b17u's global route database
(scratch script in diag18) gave 43.0% of the area in cells between x = 836 and
860 um and y = 210 and 240 um: 1,344 cells from synthesis, 147 named in
u_egress_scheduler, 131 port registers of ls_out and rf_out and their repair
buffers (BUFx2, BUFx4, BUFx6f and BUFx16f). Beside it, from y = 100 to 150 um,
the strip held 4.4%. The arbiter's cluster (357 registers and 2,955 logic
cells, 402 um2) was gathered at a density of 0.35 into 34.6 um a side, with the
selects that global placement had put there already. The cluster's density is
now 0.20, which gives 44.0 x 45.6 um at (838.4, 183.6) um on b18a.

The global route's repair also legalized without the placement stage's
padding, which lives in the session. It now sets it, as the clock tree stage
does.

Repair on the global route in rounds
------------------------------------

On b17v one round of repair met setup on its own estimates (+0.04 ps), and
its 693 hold buffers, legalization and the incremental route of 4,514 nets
left -84.1 ps. The stage now repairs in ``groute_repair_rounds`` rounds (2),
each on the route that the round before left.

b18a's first try stopped in repair_design: 46 minutes after the route, stack
samples (gdb) all stood in the incremental router's search for nets near each
overflow (``FastRouteCore::findNetsNearPosition`` under
``GlobalRouter::updateDirtyRoutes``), called for each inserted buffer. The
incremental router does that search unless congestion is allowed, and
``global_route -start_incremental`` takes no such flag, so the stage now calls
``grt::set_allow_congestion 1`` after it. repair_design then took about 12
minutes. Each inserted buffer still runs the incremental router over the
whole grid, so hold repair is the longest step of the stage.

b18a
----

b18a is the top from placement on b17v's synthesis and scan databases, with
both changes. Placement read -31.6 ps (TNS -0.18 ns), as b17v did, and the
tree -173.3 ps (TNS -48.0 ns, hold -44.9 ps at FF), against -171.2 ps on
b17v. The global route (12.7 minutes) ended with 131 overflows, 128 of them
on M6. Its repair, from the log::

   repair_design: 283 buffers in 234 nets, 6 resized
   round 1, setup: 894 violating endpoints, WNS -202.6 ps at the start, +0.2 ps on its estimates at the end
                   (138 buffers, 828 resized, 39 pin swaps)
   round 1, hold:  606 endpoints, 622 hold buffers, +10.0 ps on its estimates
   round 1, incremental route of 19,423 nets: 163 overflows (160 on M6)
   round 2, setup: 416 violating endpoints, WNS -79.3 ps at the start, -14.6 ps at the end, 3 endpoints left
                   (worst into rf_out_flit[128])
   round 2, hold:  2,168 endpoints under the 10 ps margin

   round 2, hold:  2,168 endpoints under the 10 ps margin, 3,295 hold buffers (about 2 h 40 min)
   round 2, incremental route of 10,271 nets: 163 overflows (160 on M6, 2 on M4, 1 on M7)

Each hold buffer runs the incremental router over the whole grid (stack
samples in ``FastRouteCore::run``, under ``RepairHold::makeHoldDelay``), so
the first round's 622 buffers took about 25 minutes and the second round's
3,295 about 2 h 40 min. The stage's summary (reports/groute.txt)::

   global route before repair, func, propagated, SS: setup WNS -202.6 ps, TNS -104558.9 ps, hold WNS -8.2 ps
   global route before repair, func, propagated, FF: setup WNS 229.4 ps, TNS 0.0 ps, hold WNS -32.9 ps
   global route after repair round 1, func, propagated, SS: setup WNS -79.3 ps, TNS -10529.6 ps, hold WNS 0.0 ps
   global route after repair round 1, func, propagated, FF: setup WNS 253.0 ps, TNS 0.0 ps, hold WNS -35.9 ps
   global route after repair round 2, func, propagated, SS: setup WNS -105.8 ps, TNS -7407.2 ps, hold WNS 24.2 ps
   global route after repair round 2, func, propagated, FF: setup WNS 231.0 ps, TNS 0.0 ps, hold WNS 8.8 ps

The stage failed on its overflow limit (163 against 10) and kept its
database as groute_congested.odb. The worst path after round 2 runs from
slice_rf_flit[52] into u_slice6 (-105.8 ps), then
u_ls_ingress.u_request.candidate_data_head into candidate_target[37]
(-88.3 ps).

b18a is worse than b17v on every count: b17v's one round ended at -84.1 ps
with hold +8.9 ps at FF and 10 overflows. Where b17v's round met hold on
its estimates and kept it after its incremental route, b18a's first round
left -35.9 ps of hold at FF after its route, which the second round's 3,295
buffers mended at the cost of 26.5 ps of setup. Three things differ in that
round, and this run does not separate them: the block at 20%, the padding in
the repair's legalization, which moved more cells (12,476 um in all, 8.9 um
at most, against 1,747 and 3.9 um on b17v) and left 19,423 nets to route
again against 4,514, and the incremental router told to allow congestion. The
next layout has to take them one at a time.

Of the first round's 163 overflows, 104 lie in one row of routing cells at
y = 107.7 um over column 2 of the south row (x = 450 to 550 um), the row where
b17t's 333 stood, and about 40 in the row at y = 271.9 um over the north row.

What was not run
----------------

- b18a was not routed in detail: its global route failed the overflow limit
  and missed setup by 105.8 ps, so whether the block at 20% clears b17u's
  markers is not known.
- No sign-off check ran on a routed top: IR drop of the thinned grid, port
  skew, routing and DRC of the top are not known.
- The top's 0.92 GHz ECO was not run.
- Slice survivors 5 and 101 got no new test.

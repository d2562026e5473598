The slice laid out again, and a top global route without overflow
=================================================================

The machine was replaced and every build folder went with it, b15e's signed-off
slice among them. We laid the slice out again from an empty folder on the
landed flow (b19s), added a bench case for the slice's control mutant 101, and
ran the top to its global route twice against b19s's tree-stage views (b19a,
b19b), with the global route changed where b18a had shown the cause.

The slice from an empty folder
------------------------------

b19s is ``make final-slice`` on b4c5ffb's flow (8 threads to the global
route, 12 from the detailed route on). Every stage up to the global route gave
b15s's figures again:

.. list-table:: b15s (r41) against b19s
   :header-rows: 1

   * - Figure
     - b15s
     - b19s
   * - cells after synthesis
     - 39,707
     - 39,707
   * - instances placed
     - 48,531
     - 48,531
   * - hold buffers after the tree
     - 4,306
     - 4,306
   * - after the tree's repair, SS setup and FF hold
     - +15.4, -19.2 ps
     - +15.4, -19.2 ps
   * - global route
     - 0 overflow, -21.8 ps
     - 0 overflow, -21.8 ps
   * - detailed route, markers after iterations 0 and 1
     - 22,516 and 5,104
     - 22,512 and 5,100
   * - detailed route, markers at the end
     - 2
     - 2

The two markers are b15s's, an M4 spacing and end-of-line pair between
u_data3's pin and write_mouth1_80 at (82.69, 38.78) um, which the detailed
route passes on to the eco stage. The stage then stopped on a closed channel
instead of writing routed.odb: its line for markers passed on came after the
summary was closed, a path that had not run since b15s's routed.odb was
copied in by hand (r41). The line now comes first (2b5392d), and the route
ran again in 58.0 minutes with the same result.

The eco stage (12 threads) split the 100 scan enable nets, added 439 hold
buffers and 724 buffers for loads over max slew, 1,163 cells (2.15%), and
routed the block again from its guides with no marker left, as on b15e. The
eco_vt stage swapped 16 cells and found no clock pin near the clock slew
limit at TT::

   eco full route: 49601 nets routed again from their guides in 58.3 minutes, 1 attempts, 0 markers, 0 antenna violations
   after: 0 router markers
   after SS: setup WNS 18.7 ps, TNS 0.0 ps, hold WNS 13.8 ps   (eco_vt)
   extracted SS: setup WNS 13.4 ps, TNS 0.0 ps, hold WNS 13.8 ps   (final)
   extracted FF: setup WNS 182.0 ps, TNS 0.0 ps, hold WNS 3.9 ps

b15e read +12.1 ps at SS and +4.7 ps of hold at FF on the same extraction,
with 1,158 cells added. From the detailed route on b19s is a layout of its
own, not a copy of b15e.

.. image:: r46_b19s_final.png
   :width: 400

slice19 is ``signoff run signoff/rdc_slice.toml -j 4 --record`` on b19s from
the checkout of 8421888 with review case 16 (55 minutes)::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed     (VSS 0.877%, 5.53 mV)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed     (26 of 30 and 20 of 20)
   figures: ... power_mw=56.682 period_ns=1.136 setup_slack_ns=0.013382 hold_slack_ns=0.003895
   SIGNOFF PASS rdc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clock slew at TT is 46.4 ps, port skew 42.1 ps at SS, coverage 98.6% of lines
and 98.0% of branches. runs/signoff.csv holds its figures. This run set only
mutant 13 aside, and survivor 8 ('copy_pending == 8'd0' inverted in the data
array's job_startable) stood with 1, 3 and 5. mut19 had set 8 aside by the
same rule.

Control mutant 101
------------------

The slice's own draw under signoff 1.6d (mut19, ``--only mutants`` at three
jobs on b4c5ffb) sets mutants 8 and 13 aside by its own rule and draws
others, and reads 27 of 30 and 19 of 20. Survivors are 1 and 3, argued in r41,
5, and control mutant 101.

Review case 16 catches 101. With the data array's job kind test pointed at
another kind, array writes no longer wait for a victim's copy, so a fill can
land in the way that its dirty victim leaves before the victim is copied out.
The case holds a PutAck so that an eviction keeps writeback entry 0, stalls a
fill into way 0 behind four forwarded reads of that way, lets miss X take
entry 1 for its victim in way 2 and miss Y entry 0 for its victim in way 0,
and stretches Y's copy with socket hits on way 0. With the mutant, X's fill
overwrites way 2 before X's copy starts. Two attempts send X one cycle apart.
On a copy of the RTL with the mutation in every slice::

   FAIL  bench        14 of 15 items passed, 188 s
         fail run/test=review: BENCH FAIL review case 16: cycle 38818: PutM to home: data of line c0003058ae is corrupt (no version of this line matches)

On the RTL the bench passes 15 of 15 on the slice and 16 of 16 on the top, and
the review run grows from 38,229 to 41,953 cycles (about 0.3 s).

Survivor 5 holds bit 6 of the home table's match vector at 0 in the index
encoder, which matters only when two home transactions of one line are in the
table at once. The engine writes a home transaction only when none is open
for the line (a new request otherwise queues, a replay queues again), and an
eviction's victim is a way with no open transaction, so no two keys are ever
equal. A scratch monitor over all eight slices counted no cycle with two home
matches in the twelve bench runs, random seeds 2 to 41 and four workload
orders. That is an argument and a simulation, not a proof, and the mutant
stays listed.

The top's global route
----------------------

b18a's route left 131 overflows after its eight rounds against overflow, 104
of them in one row over column 2, and the repair's incremental router, told
to allow congestion so that it would not search for nets near every overflow
after each buffer, left 163 (r45). The route now runs 24 rounds against
overflow. The incremental router allows congestion only when the first route
left more than ``groute_repair_congestion_limit`` (80) overflows, the repair
runs one round, and its legalization no longer sets the padding, which had
moved 12,476 um of cells on b18a against 1,747 um on b17v.

b19a and b19b are the top from its floorplan on b19s's tree-stage views
(``SLICE_VIEW_STAGE=cts``, 3 threads), b19a with the egress block at 20% of
its area (44.0 x 45.6 um), b19b at 35% (33.9 x 33.9 um). Both first routes
ended with no overflow, so the incremental router ran without congestion
allowed::

   b19a  global route 30.9 minutes, overflow 0, 0 after the first route
         global route before repair, func, propagated, SS: setup WNS -82.0 ps, TNS -8798.3 ps, hold WNS -4.6 ps
         global route before repair, func, propagated, FF: setup WNS 271.6 ps, TNS 0.0 ps, hold WNS -21.4 ps
         global route after repair round 1, func, propagated, SS: setup WNS -13.7 ps, TNS -27.5 ps, hold WNS 17.8 ps
         global route after repair round 1, func, propagated, FF: setup WNS 274.3 ps, TNS 0.0 ps, hold WNS 9.6 ps

.. list-table:: Global route after its repair
   :header-rows: 1

   * - Run
     - Egress block
     - First route
     - Hold buffers
     - Setup, SS
     - Hold, FF
     - Overflow
   * - b17v (r44)
     - 35%
     - not recorded
     - 693
     - -84.1 ps
     - +8.9 ps
     - 10
   * - b18a (r45)
     - 20%
     - 131
     - 622 and 3,295
     - -105.8 ps
     - +8.8 ps
     - 163
   * - b19a
     - 20%
     - 0
     - 1
     - -13.7 ps (TNS -0.03 ns)
     - +9.6 ps
     - 0
   * - b19b
     - 35%
     - 0
     - 933
     - -52.5 ps (TNS -4.7 ns)
     - +9.5 ps
     - 1 (M5)

b19a's setup repair met on its own estimates (+0.45 ps) with 39 buffers and
335 cells resized, and one hold buffer took the 874 endpoints under the 10 ps
margin to +10.0 ps on its estimates. Its worst paths after the incremental
route stay in the west strip, candidate_target[25] into
u_steer.count_nonzero[8] (-13.7 ps) and u_ls_ingress.u_request.write_slot[2]
into candidate_target[6] (-7.5 ps). Horizontal M6 use over the columns is
23.3, 35.6, 46.9 and 35.9% (limit 70%).

The block at 20% is kept: at 35% the same route ended 38.8 ps worse with 933
hold buffers and one overflow. Since b18a's 163 overflows did not come back once the first route
ended clean, b18a's overflow is taken as left by too few rounds, not by a
shortage of tracks.

.. image:: r46_b19a_placed.png
   :width: 600

The picture is b19a's placement, written by the place stage. The egress
block is the patch at the middle of the east strip.

Detailed route of b19a
----------------------

b19a's route (8 threads, from the global route above) ended its first
iteration with 41,172 markers, against 37,467 on b17u, and was still running
at this landing.

What was not run
----------------

- b19a and b19b read the slice's tree-stage views, whose clock latency differs
  from the routed slice's. The top on b19s's final views has not been laid
  out.
- No sign-off check ran on a routed top, and the top's 0.92 GHz ECO was not
  run.
- The slice's 0.92 GHz ECO was not run again on b19s.
- Survivor 5 has an argument and a simulation, no proof, and survivor 8 of
  slice19 has no test.

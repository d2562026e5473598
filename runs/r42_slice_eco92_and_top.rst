Slice starting utilization, the 0.92 GHz ECO of the signed-off slice, and the top on its views
==============================================================================================

This record covers the work after the slice's sign-off (slice15f, r41).
The machine kept its build folders, so b15e's signed-off databases were used
as they stand.

Slice starting utilization
--------------------------

targets16 is ``make targets`` from a checkout of 089239f, with b15e's slice
copied into b16t (the top's databases did not exist yet, so the top's SLVT,
strip and hit latency targets could not be measured and fail, as the check
reports them)::

   pass slvt rdc_slice     0.2% SLVT (93 of 49862 cells), limit 32%
   FAIL slice utilization  54.8% at the floorplan (18733 of 34156 um2), target 53% +- 1
   pass slice aspect       die 186.84 x 184.95 um, aspect 1.01, limit 1.5

The check counts every cell of the floorplan's database but taps, so it
includes the 1,536 write-data buffers (256 BUFx6f, 1,024 BUFx4f, 256
BUFx12f, 224 um2) that the slice's floorplan inserts after it has sized the
core. The floorplan stage's own report counts the synthesized netlist alone
and reads 54.19%. Either figure is over 54%. The outline goal (34,600 um2)
is the specification's and was fixed at the freeze for 53% of the netlist of
then; the mends of r39 and r40 added cells, and the floorplan caps the core
height at the outline goal, so the slice cannot start at 53% inside it. The
miss stands in signoff/pending (row targets), in the README's
targets table and in the plan's Floorplan table.

0.92 GHz ECO of the signed-off slice
-------------------------------------

The ECO ran with ``make eco92-slice`` on a copy of b15e's final database,
the one that slice15f signed off, at 1,086 ps. Its first run (now
b15e/eco92_first) met setup by +0.5 ps by its own extraction with 1.84% of
the cells changed, and sign-off on it (slice_eco16) failed four checks:

- slack: -0.1 ps at SS on the input port path slice_id[1] into
  u_egress.send_header[11],
- grid: 770,348 supply pins on no net, since a round that routes reads its
  database back from DEF, which holds no global connection rule, so the
  fill and the new cells joined no supply,
- power and ir: the workload ran at 1.136 ns for a mode signed off at
  1.086 ns,
- routing: 27 corner spacing faults on M2 and M3, 26 of them between a net
  that a round routed and a held net, which the router did not see against
  the held nets' special wires.

The mends: the rounds repair setup to a 3 ps margin, the final step adds the
grid's connection rules again when the database holds none, the ECO
configurations run the workload at ``+period_ns=1.086``, and after the rounds
the whole block is routed again from its guides as the eco stage does, with
a Vt-only round (vt) after that route. The second run (b15e/eco92):

.. list-table:: Rounds at SS, by each round's own extraction
   :header-rows: 1

   * - Round
     - Setup before
     - Setup after
     - Cells
   * - swap
     - -37.9 ps
     - -5.2 ps
     - 764 swapped
   * - size
     - -5.2 ps
     - +1.9 ps
     - 81 added, 111 swapped
   * - buffer
     - +1.9 ps
     - +3.3 ps
     - 3 added, 33 swapped
   * - clock
     - +3.3 ps
     - +3.3 ps
     - no leaf buffer to try
   * - full route
     - +3.3 ps
     - -8.1 ps
     - 51,520 nets, 104.3 minutes at 8 threads, 0 markers
   * - vt
     - -8.1 ps
     - +4.3 ps
     - 102 swapped

The change check reads 2.20% changed (84 added, 1 resized, 1,010 swapped),
0.00% moved (1 cell) and 2.21% SLVT, with setup +4.3 ps at SS and hold
+2.9 ps at FF. Sign-off on it (slice_eco16b) passed every check but one
item of frozen: the listed exception for leaf clock buffers matched no
change, since the ECO resized none. The exception is no longer listed, and
the whole run on the same database then read (slice_eco16d)::

   PASS  slack        36 of 36 items passed, 222 s
   PASS  frozen       6 of 6 items passed, 247 s
   PASS  routing      6 of 6 items passed, 1414 s
   PASS  drc          3 of 3 items passed, 1727 s
   figures: ... power_mw=58.585 period_ns=1.086 setup_slack_ns=0.004505 hold_slack_ns=0.002938
   SIGNOFF PASS rdc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. image:: r42_eco92_final.png
   :width: 400

The workload at other seeds
---------------------------

The bench runs the workload at one seed. Runs of the same bench binary at
``+workload_seed=1`` to ``640`` on 089239f's RTL (h-rtl16) gave 1,000 flits
in every window on ls_out, and on rf_out 998 flits in one window at seeds 68,
92, 211 and 415, below the 999 that 998.6 flits per 1,000 cycles rounds to::

   BENCH FAIL workload: window 3 moved 1000 flits on ls_out and 998 on rf_out in 1000 cycles, below 999

``make known-misses`` now runs these four seeds after its own case and fails
on each (known16). The shortfall is not mended. It stands in signoff/pending
(workload_seeds) and under the README's known weaknesses.

The slice's port arcs and the top's derate
------------------------------------------

The top's SDC derated the slice's views by 10%, on the grounds that they rest
on the SRAMs' typical-only views. scripts/slice_port_srams.tcl looks for paths
from a slice input to an SRAM pin, from an SRAM pin to a slice output and from
an input to an output on b15e's final slice with its SS extraction, with three
control queries that must find paths (port_srams16)::

   14 macros, 1626 input and 1408 output pins
   paths from inputs to macro inputs              0
   paths from macro outputs to outputs            0
   paths from inputs to outputs                   0
   slice_port_srams: no port arc passes an SRAM

On its bad case, tests/cases/slice_port_srams_bad.v (an SRAM between ports),
it fails with 7 and 10 such paths. So every arc of the slice's views comes
from its own cells, which have SS, TT and FF Liberty, and the slice now takes
the common 5% at the top.

The top on the routed slice's views
-----------------------------------

The top was run from synthesis to global route against b15e's final views
(SLICE_VIEW_STAGE=final, slice insertion 263.1 to 364.2 ps), first as it
stood (b16t), then with the two changes below (b16u), and once more with two
trials on top of those (b16v). Figures are setup at SS in func.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - After the tree
     - Global route
     - Overflow
     - Port skew
   * - b16t
     - -100.9 ps
     - -208.3 ps, TNS -95.7 ns
     - -216.5 ps, TNS -99.2 ns, hold -9.5 ps
     - 3 on M6
     - 20.7 ps
   * - b16u
     - -99.2 ps
     - -207.3 ps, TNS -59.3 ns
     - -182.4 ps, TNS -90.8 ns, hold -8.8 ps
     - 3 on M6
     - 36.2 ps
   * - b16v
     - -49.2 ps
     - -196.8 ps, TNS -12.4 ns
     - -235.8 ps, TNS -97.8 ns, hold -12.0 ps
     - 4 on M6
     - 44.5 ps

b16u takes the slice's views at the common 5% derate (above), and clocks the
two east port gates 30 ps after the balance target (``cts_late_groups``),
since they capture the 352-bit selects from the slices across the die and
launch only into the link outputs, which kept 154.7 and 191.1 ps after the
tree (h-top15). The east port registers then stood 24 to 36 ps above the
mean, within the 56.8 ps of the port skew limit.

After b16u's tree the worst paths were these:

- socket_full[0], a steer register in the west strip, across the die into the
  ls_out round start and the spare picks' priority masks (-207.3 ps),
- u_slice0's out_flit into ls_out_flit (-158.6 ps),
- the steer registers slice_ls_flit into u_slice7 (-154.7 ps),
- slice_grant into u_slice4 (-116.4 ps).

On the global route the worst path moved to the egress select's fan-out,
select[8] into rf_out_flit (-182.4 ps), and slice_ls_valid into the west
strip's owed counts (-158.2 ps).

b16v tried two more changes:

- a copy of the socket-full flags registered in the east strip (RTL), which
  took the top to 31,775 cells and removed the socket_full path, but failed
  the workload at 13 of 640 seeds with 993 flits at worst, against 4 of 640
  with 998 before, so it was not kept;
- each slice balanced on its own, with slices 0, 1 and 5 clocked 50, 25 and
  50 ps early and slices 6 and 7 25 and 45 ps late, from the setup slack out
  of and into each slice after b16u's tree. That lifted every other group by
  50 ps, to a mean of 753.4 ps.

After the tree TNS fell to -12.4 ns, but slice_grant into u_slice4 went to
-196.8 ps, and on the global route the select fan-out reached -235.8 ps
(select[0] into ls_out_flit[77]) with 4 overflows. Neither change is kept.

In every run the global route ended with single-track M6 overflows over the
north slices where nets drop to the pins of slices 6 and 7 (x = 624 to
650 um), which its eight rounds did not move. The groute stage now passes up
to three overflows (``groute_overflow_limit``) to the detailed route, which
must clear them. The top has no repair after its global route, and its
flow has no eco stage, so the select fan-out is never repaired on routed
parasitics.

The top's detailed route
------------------------

b16u's global route was taken into the detailed route with its three
overflows. Beside the slice ECO's full route, at 4 threads, the router stood
at 30% of its first iteration (23,213 markers) after 27.8 minutes at 20.5 GB,
and it was stopped so that the two routes would not share the memory. Started
again alone at 12 threads it ended the first iteration with 60,358 markers
after about 55 minutes and stood at 49,221 markers at 40% of the second
(25.2 GB) when it was stopped, at a rate that would not have ended in the
time left for the run.
So no top database is routed on the mended RTL, sign-off has not read the
top, and the top's ECO was not run.

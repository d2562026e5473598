Slice starting utilization, the 0.92 GHz ECO of the signed-off slice, and the top on its views
==============================================================================================

This record covers the session after the slice's sign-off (slice15f, r41).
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

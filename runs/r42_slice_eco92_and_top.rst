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

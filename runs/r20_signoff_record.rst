Recorded sign-off of the slice, and its second route
====================================================

Recorded run
------------

The slice of int_dirty (r17) went through a whole ``signoff run`` again, now
with ``--record`` (slice_record, four jobs, 80 minutes). The run wrote its 16
main figures to runs/signoff.csv, which later runs are held to within 2%.
Its verdict was FAIL only because the pending row for the record no longer had
anything under it. The row is gone, so the same database now reads OPEN.

::

   OPEN  lvs          6 of 7 items passed, 668 s
   PASS  equiv        6 of 6 items passed, 1385 s
   OPEN  electrical   7 of 13 items passed, 2236 s
   OPEN  slack        31 of 36 items passed, 2241 s
   PASS  bench        15 of 15 items passed, 2558 s
   PASS  coverage     3 of 3 items passed, 3172 s
   PASS  ir           2 of 2 items passed, 3370 s
   OPEN  routing      4 of 24 items passed, 3460 s
   PASS  gatesim      24 of 24 items passed, 3922 s
   OPEN  drc          3 of 8 items passed, 4644 s
   PASS  mutants      2 of 2 items passed, 4816 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rdc_slice:record: remove the row
   SIGNOFF FAIL rdc_slice (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack, electrical

The figures equal those of slice_dirty: setup -157.3 ps at SS, hold -21.5 ps
at FF, 56.3 mW, 37,153 cells after synthesis.

Second detailed route
---------------------

We took the slice with the clock tree of r14 (build-phys/e5, -64.8 ps on
global routes) into a full detailed route with eight threads (build-s4, a copy
of build-phys whose stage keys were written for its own path). The first
iteration took 37.6 minutes and 19.0 GB at its peak, and ended with more
markers than the older tree's route of r13:

::

   [INFO DRT-0199]   Number of violations = 23420.
   [INFO DRT-0267] cpu time = 04:40:55, elapsed time = 00:37:38, memory = 16949.86 (MB), peak = 19005.78 (MB)

The second iteration stood at 40% with 18,087 markers when we stopped the
route, to give its memory and threads to the top's runs. At that pace the route
could not have ended, and been through final, GDS, views and a sign-off run,
within the session. No database was written. The cause of r13 stands: the
logic region north of the data row holds about 48% of its area in cells
(6,137 um2 of cells in about 12,800 um2) and routes on M2 to M5 only. The
keep-outs that the write and read buses need (the channels between the data
macro pairs, the west feed gap, the south band and the read band) take about
8,000 um2 of the core, so at 53% starting utilization the floorplan itself
has to change before the slice routes cleanly.

Not done
--------

- No slice database newer than int_dirty was routed, so no new GDS, SPEF or
  views of the slice were written.
- The slice's floorplan was not changed, and no global-route trial of another
  floorplan was run.

First synthesis of both levels
==============================

Both levels were synthesized at full size from the first RTL that held every
unit, with the flow's own Yosys script (LVT and RVT, flops with scan twins,
ABC mapping for delay). Macros are black boxes with their Liberty views.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Cells
     - Flops
     - Clock gates
     - Standard-cell area (um2)
   * - rdc_slice (PENDING_ENTRIES 16)
     - 26,000
     - 46,932
     - 6,255
     - 78
     - 5,679
   * - rdc_top, own cells
     - 16,000
     - 35,944
     - 10,697
     - 50
     - 5,532

Trial syntheses with an area script gave 32,171 slice cells at 16 entries,
32,112 at 12 and 32,478 at 24. A PRB entry holds only set, way, kind and
socket, because the line itself is the tag of its way in state P, so the
parameter moves the slice by about 60 cells for four entries. We set
PENDING_ENTRIES to 12, the value nearest 26,000 cells, and the slice's flop
count drops to 6,216 of the 6,400 that 16 chains allow.

Both levels are off their estimates, and neither is padded or cut to meet
them. The slice's excess is in the engine (7,200 cells), the home and forward
table (5,400) and the egress queues (4,900), and it stays under the
specification's ceiling of 52,000 cells. The top's flops alone are 10,697
(ingress buffers 7,300, steer copies 1,500, egress 1,200), against a plan that
counted 16,000 cells in all. Its 35,944 cells are 12% over the specification's
ceiling of 32,000, although within the 1.5 times that sign-off's size check
allows. That miss is listed in signoff/pending.

Not checked here: timing (see the placement records).

Slice placement and the decision loop
=====================================

The first placement of rdc_slice (PENDING_ENTRIES 16, scan flops swapped in,
chains stitched, ideal clock, SS with 5% derates and 30 ps uncertainty) missed
by far:

::

   setup WNS -893.8 ps, TNS -2107896.1 ps
   Startpoint: node_id[0] (input port clocked by clk)
   Endpoint: home_entries[437]$_DFFE_PP_
   ...
   Startpoint: home_home_match[12]$_DFFE_PP_
   Endpoint: pending_target[33]$_DFFE_PP_         -442.1 slack (VIOLATED)

Two causes were read from the paths.

- node_id entered the decision cycle straight from the port, after the 700 ps
  input budget of the cross-block wire. It is now registered at the slice
  input, so a write of the node id reaches the slices one cycle later.
- The decision loop (home-table match, read of the matched entry, update of
  the entry) was 27 to 29 cells deep, with chained priority encoders. The
  matched entry's fields, the PRB entry of each way and the decoded lookup
  result are now registered in the lookup-result stage, which is safe because
  only decisions write these tables and no decision falls in a lookup cycle.
  Priority encoders became trees and queue heads one-hot.

.. list-table:: Worst register-to-register path, no wires, SS
   :header-rows: 1

   * - Netlist
     - Before (ps)
     - After (ps)
   * - flow script, LVT and RVT, 5% derates
     - +54 (all paths -337, node_id)
     - +283 (all paths +103)
   * - RVT only, 5% derates
     - -145 (the decision loop)
     - +19

Placed again with the flow's own scripts on the reworked RTL, the slice reached
setup WNS -26.3 ps, TNS -4.5 ns, hold +29 ps, against the limit of about -57 ps
for this milestone. The remaining misses are input paths (in_rf_valid into the
352-bit input-queue select, -25 ps on about 400 endpoints, and the rst_n fanout,
-14 ps) and two fanout paths into the data macros' write data. A cycle-accurate
lockstep of the old and new slice on random traffic (40 seeds of 100,000
cycles) found no difference at the ports other than the node_id cycle.

Not checked: clock tree, routing and extracted timing, which come with the next
milestone.

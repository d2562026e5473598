Slice global route on the first floorplan (DR9)
===============================================

Design review DR9 asks for a global route of the placed slice with no overflow
in the data-macro pin channels. It does not pass yet.

With the data macros in the plan's orientations (MY and R0), every pin channel
overflowed. Reading the macro's pins explained it: a fakeram_256x128 has its
read-data pins at the south end of its pin edge (0 to 37 um) and write data in
the middle (39 to 76 um), with address and controls above. The plan's split,
write data south and read data north, made the two groups cross inside each
channel.

The row was then flipped to R180 and MX, which keeps the pins facing each
other and puts read data at the north end. In run mk (slice placed at WNS
-86.2 ps) the global router reported, after two rounds of layer adjustment:

.. list-table::
   :header-rows: 1

   * - Channel (west to east)
     - 1
     - 2
     - 3
     - 4
   * - overflow (edges)
     - 1,445
     - 40
     - 148
     - 1

and about 24,500 in all, much of it in the band between the two macro rows.
The router was still in its extra iterations after 25 minutes and was stopped.

The remaining cause is the write-data bus. The data row is flush with both
side edges, so the only way from the input queue (north-west) to the write
registers below the row is through the pin channels, and the shared 256-bit
write data crosses each channel twice. The next floorplan leaves a feed gap at
the west end of the data row for the write data, addresses and controls, and
fences the data array's write registers into the band below the row.

Not done: the rerun with that floorplan, and any detailed route.

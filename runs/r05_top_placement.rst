Top placement
=============

rdc_top was floorplanned at 775.6 x 426.3 um with the eight slice abstracts
(each 173.8 x 206.0 um) in a 2 x 4 array, south row R0 and north row MX, and
placed with the flow's stock stage script (run real).

- The slices cover 89% of the core. Global placement converged only with 128
  density bins, and its timing-driven round stopped in rebuffering with
  RSZ-2008, so the top was placed by wire length.
- Cells and repair buffers were left over the slices, and detailed placement
  failed with DPL-0036 after 20 minutes. With a 100 um displacement limit it ran
  past 60 minutes.
- The floorplan rounds the slice pitches up to the row grid, so the channels
  came out 12.042 um (columns) and 12.150 um (centre) against the limit of
  12 um (scripts/targets.tcl reports it).

A trial with rows cut under the slices, fences for the west and east strips,
repeaters every 300 um on the cross-block wires and repair after legalization
placed the top (63,142 instances, 89.3% of the core under macros) at setup WNS
-773.6 ps, TNS -592 ns, hold +21.3 ps. Its worst paths are the register
port's clk to reg_clk crossings (response data to reg_rdata), which are bounded
at one core period. That trial also declared the func-mode scan paths false,
which needs a written proof before it can stand, so it is not landed, and the
top stays open in signoff/pending.

Irkutsk-RDC cross-die timing budget
===================================

Every slice port faces a register in one of the top's strips. The west strip
holds the link ingress, the steer registers and the register block, and the east
strip holds the egress scheduler and the east port registers. The slices stand
in two rows of four between them, so the longest nets of the top cross the die.
The plan gives each slice port 700 ps of the 1,136 ps period outside the slice
and leaves the slice 436 ps (Irkutsk-RDC plan, section Timing). This note
derives the share of each trunk from measured figures and says where the split
can move.

Trunks
------

A trunk is the set of nets that join one strip to one bus of slice pins. The
slices' inputs are on their west edges and their outputs on their east edges,
so a trunk's length depends on the slice column.

.. list-table:: The longest net of each trunk, from its driver to its first gate, on build-s5t's placement (build-clk/try1)
   :header-rows: 1

   * - Trunk
     - From
     - To
     - Length (um)
   * - Ingress
     - steer registers (slice_ls_flit, slice_rf_flit, slice_*_valid), west strip
     - in_ls_*, in_rf_* of slice 3 and slice 7
     - 725
   * - Grant
     - slice_grant registers, east strip
     - grant of slice 0 and slice 4
     - 868
   * - Egress
     - out_flit, out_valid of slice 0 and slice 4
     - egress select ahead of the east port registers (ls_out, rf_out)
     - 658
   * - Credit
     - in_credit of slice 3 and slice 7
     - credit_return registers of the steer, west strip
     - 815
   * - Error
     - error of slice 3 and slice 7
     - error_capture registers of the register block, west strip
     - 835

Wire and repeaters
------------------

The top's channels between slice columns are 198.8 um apart, and a repeater can
stand only in a channel or a strip, because the slices cover the rest of the
die. We timed a chain of eight repeaters at SS with its wire estimated on one
layer at a time (scripts/repeated_wire.tcl, run wire_run). Figures are per
100 um over the four middle stages, without derates.

.. list-table:: Repeated wire at SS (ps per 100 um)
   :header-rows: 1

   * - Repeater
     - Pitch (um)
     - M6
     - M7
     - Placement estimate
   * - BUFx8
     - 199
     - 52.7
     - 48.1
     - 86.9
   * - BUFx12f
     - 150
     - 41.7
     - 38.5
     - 69.4
   * - BUFx12f
     - 199
     - 42.6
     - 39.0
     - 77.1
   * - BUFx12f
     - 250
     - 44.7
     - 41.1
     - 87.0
   * - BUFx16f
     - 199
     - 44.3
     - 40.8
     - 79.7
   * - BUFx24
     - 199
     - 47.8
     - 44.4
     - 84.7

- BUFx12f at the channel pitch is within 1 ps per 100 um of the best pitch on
  both layers, so the trunks take one BUFx12f in every channel that they cross.
- The placement estimate is the platform's average signal wire (32.3 ohm and
  0.173 fF per um), which gives 77.1 ps per 100 um. M6 has 11.9 ohm per um, so a
  trunk that the router keeps on M6 or M7 runs 1.8 to 2.0 times faster than
  placement and the clock tree stage report. Timing before global route is
  therefore pessimistic on the trunks, and only the global route shows the
  layers that they really take.
- At the channel pitch a BUFx12f gives a slew of 129 ps on M6 and 291 ps on the
  placement estimate, under the 320 ps limit in both cases.

The slice's own port paths
--------------------------

A slice's timing view gives each input a setup time and each output a clock to
output time, both counted from its clk pin. The top's tree delivers the clock to
a slice pin one insertion delay (319.1 ps) ahead of the top's registers, so the
slice's own part of a port path is the setup time plus the insertion delay for
an input, and the clock to output time less the insertion delay for an output
(scripts/slice_port_paths.py, 5 fF on each output).

.. list-table:: Slice port paths at SS, int_dirty's timing view (ps)
   :header-rows: 1

   * - Bus
     - Setup or clock to output at the pin
     - Own path
     - Against 436 ps
   * - in_ls_flit
     - 110.0
     - 429.1
     - +6.9
   * - in_rf_flit
     - 132.9
     - 452.0
     - -16.0
   * - in_ls_valid
     - 79.0
     - 398.1
     - +37.9
   * - in_rf_valid
     - 151.1
     - 470.2
     - -34.2
   * - grant
     - -107.0
     - 212.1
     - +223.9
   * - rst_n
     - 99.2
     - 418.3
     - +17.7
   * - out_flit
     - 543.5
     - 224.3
     - +211.7
   * - out_valid
     - 494.4
     - 175.2
     - +260.8
   * - ready
     - 637.4
     - 318.2
     - +117.8
   * - in_credit
     - 724.4
     - 405.3
     - +30.7

The inputs are not register-at-pin. In the input queue, in_rf_valid selects
one of the two flits, and the class is decoded, before the first register, and
in_rf_flit and in_rf_valid already need more than the slice's 436 ps on this
view, which is that of int_dirty's unfinished route. The outputs are
register-at-pin: each leaves a register of the slice's netlist
(out_flit[112]$_SDFF_PN0_, in_credit[1]$_SDFF_PN0_ and so on), and out_flit and
out_valid need about half of their 436 ps.

Budget per trunk
----------------

Each column is a share of the period, taken from the clock tree stage of
build-clk/p3 where the figure is not the wire's:

- The top's clock to output is that of the launching register and its output
  inverter (SDFHx1 and INVx4, 117 ps, or 123 ps for slice_grant). The north
  row's ingress nets also pass the row trunk buffer in the west strip, which
  adds 54 ps.
- The wire and repeaters are the trunk's length at 42.6 ps per 100 um, BUFx12f
  on M6 at the channel pitch.
- The top's logic is the egress select (four AO22 and AO221 gates, 311 ps) and
  the capturing register's setup time.
- Derates are the SDC's: 5% on the top's cells and nets and on the clock
  paths outside the tree's common part, less the common part's pessimism
  (18.6 ps), and 10% on the slice's view, which falls on its clock to output
  but not on its setup times. The top's SDC now derates the slice's view by the
  common 5%, since none of its port arcs passes an SRAM (r42), so the figures
  below hold about 20 ps of margin on each trunk. The clock paths are those of the balanced tree,
  718 ps to the top's registers and 399 ps to a slice pin.

.. list-table:: Budget per trunk at SS, with the wire on M6 (ps)
   :header-rows: 1

   * - Trunk
     - Length (um)
     - Top clock to output
     - Wire and repeaters
     - Top logic and setup
     - Slice's own path
     - Uncertainty
     - Derates
     - Margin at 1.136 ns
     - Margin at 1.086 ns
   * - Ingress, in_rf_flit of slice 3
     - 659
     - 117
     - 281
     - -
     - 452
     - 30
     - 57
     - +199
     - +149
   * - Ingress, in_ls_flit of slice 7 (north row)
     - 725
     - 171
     - 309
     - -
     - 429
     - 30
     - 61
     - +136
     - +86
   * - Ingress, in_rf_valid of slice 7 (north row)
     - 634
     - 171
     - 270
     - -
     - 470
     - 30
     - 59
     - +135
     - +85
   * - Grant, grant of slice 0
     - 868
     - 123
     - 370
     - -
     - 212
     - 30
     - 62
     - +339
     - +289
   * - Egress, out_flit of slice 0 to rf_out
     - 658
     - -
     - 280
     - 337
     - 224
     - 30
     - 121
     - +143
     - +93
   * - Credit, in_credit of slice 3 to the steer
     - 815
     - -
     - 347
     - 37
     - 405
     - 30
     - 127
     - +190
     - +140

On M6 every trunk keeps at least 85 ps at 1.086 ns, more than the 50 ps that
the ECO is to keep, so no trunk asks for a wider rule. The same trunks on the
placement estimate at 77.1 ps per 100 um lose 230 to 315 ps more and miss by
up to 127 ps, as the clock tree stage reports (-173.6 ps on the egress trunk in
build-clk/p3). The budget therefore holds only where the router gives the
trunks M6 and M7 over the slices. At present it does not: M6 is short in the
rows under the grid's stacked vias, and on the global route of build-clk/p2 the
critical trunk nets ran between channels on M2 and M4 (a 207 um stage on M2
took 330 ps). Over the nets of its 6,095 channel repeaters, 68% of the guide
length was on M6 and 9% on M7.

Split of the period
-------------------

Every slice output leaves a register, and each needs less than 436 ps in the
view, so each can take its own split. We give the slice its own path plus 50 ps for the ECO, and the top
its trunk (wire, logic, setup and its own derates), the 10% derate that it puts
on the slice's clock to output, and 50 ps for the ECO. The inputs are not
register-at-pin and keep 700 ps.

.. list-table:: Proposed output delays of the slice at SS (ps)
   :header-rows: 1

   * - Output
     - Slice's own path
     - Slice side with the ECO's 50 ps
     - Top side with the ECO's 50 ps
     - Both and uncertainty
     - Output delay
     - Spare at 1.136 ns
     - Spare at 1.086 ns
   * - out_flit, out_valid
     - 224 (out_flit)
     - 274
     - 789
     - 1,093
     - 830
     - +43
     - -7
   * - ready
     - 318
     - 368
     - 489
     - 887
     - 735
     - +249
     - +199
   * - in_credit
     - 405
     - 455
     - 561
     - 1,046
     - 650
     - +90
     - +40
   * - error
     - 239
     - 289
     - 552
     - 871
     - 815
     - +265
     - +215

- The output delay is the period less the uncertainty and the slice side, so
  that the slice keeps its 50 ps. Today all five take 700 ps, which leaves
  in_credit 1 ps and out_flit 182 ps.
- In rdc_slice.sdc each bus would get its own ``set_output_delay``, and in
  signoff/rdc_slice.toml its own ``[[timing.port]]`` entry. An entry after
  ``"*"`` can only tighten it, so in_credit's 650 ps needs the ``"*"`` entry
  split into inputs and outputs first.
- At 1.086 ns the egress trunk cannot keep 50 ps on both sides: its whole
  margin there is 93 ps (table above), which the split can only share.

Flat timing decides the split, and it cannot yet. The project's flat timing
(scripts/flat_timing.tcl) of int_dirty's extracted slice against the top of
build-clk/try3, estimated from placement, times the cross-die paths with ideal
clocks (run flat_try3, func):

::

   rdc_top flat, mode func, corner SS
   path group                       setup ps    hold ps  worst setup path
   steer register to slice input       -68.5      188.9  slice_ls_flit[5]$_DFF_P_/QN -> u_slice7/errors_due[1]$_SDFF_PN0_/D
   slice credit to west strip          -27.0      290.8  u_slice3/in_credit[1]$_SDFF_PN0_/QN -> u_steer.credit_return[13]$_DFF_P_/D
   grant to slice                     -122.0      404.4  slice_grant[2]$_SDFF_PN0_/QN -> u_slice0/u_egress.grant_register[2]$_SDFF_PN0_/D
   slice output to east port           -44.6      142.1  u_slice0/out_flit[112]$_SDFF_PN0_/QN -> rf_out_flit[112]$_DFF_P_/D

At FF every group is met (worst +187.4 ps). Inside the slice, out_flit[112]
reaches its pin 180.9 ps after its register's clock and in_credit[1] 416.2 ps,
of which 180.0 ps is one INVx1 driving the slice's own wire to its output
buffer. The top's side of these paths is still on the placement estimate, so
the split waits for a top routed on M6.

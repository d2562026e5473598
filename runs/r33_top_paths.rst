The steer gate's enable and hold at FF
======================================

After r31 the top's global route in build-top8b missed setup by 105.1 ps at
SS, from the ingress bypass flags into the enable of the steer's clock gate
u_steer.g_link[0].u_gate.u_cell, and missed hold by 6.0 ps at SS and 22.3 ps
at FF at the link inputs. We measured both sides of each of the six bypass
flags, clocked all six early and repaired hold at both corners
(build-top9/run1). That run ended worse, and it showed that the flags are not
the only launchers of the enable. We then kept r31's two early flags, repaired
hold at both corners with the old margin and routed the tree with the centre
channel change (build-top9). A trial that moves the steer gate down its own
tree was timed on the placement estimate only.

Every figure is OpenSTA in func mode, at SS unless stated. build-top9 is a
copy of build-top8b in which only the cts and groute stages ran again, with
``make groute-top FLOW_BUILD=/var/cache/irkutsk-rdc/build-top9 THREADS=3
SLICE_VIEW_STAGE=cts`` and the slice's views and the top's floorplan, pdn, scan
and placed databases marked old (``-o``), as in r31. run1's databases, logs
and reports were moved to build-top9/run1 before the second run.

The flags and the other launchers
---------------------------------

scripts/flag_slack.tcl times each flag on build-top8b's global route. "In" is
the worst setup slack into the flag's D, also from registers other than the
flags, "out" the worst from its output, and the offset is the one that r31's
tree gave it:

.. list-table:: Bypass flags on build-top8b's global route (ps)
   :header-rows: 1

   * - Flag
     - Early by
     - In
     - In, other registers
     - Out
     - Hold out, SS
     - Hold out, FF
   * - u_rf_ingress.u_forward
     - 0
     - 110.7
     - 127.0
     - -105.1
     - 32.6
     - 10.0
   * - u_rf_ingress.u_request
     - 100
     - 55.2
     - 57.1
     - 1.2
     - 27.0
     - -8.6
   * - u_rf_ingress.u_response
     - 0
     - 188.9
     - 190.8
     - -99.9
     - 46.4
     - 15.8
   * - u_ls_ingress.u_forward
     - 0
     - 90.1
     - 98.9
     - -30.6
     - 82.0
     - 34.9
   * - u_ls_ingress.u_request
     - 60
     - 28.2
     - 36.9
     - 30.5
     - 18.0
     - -8.3
   * - u_ls_ingress.u_response
     - 0
     - 60.9
     - 69.7
     - -66.3
     - 39.3
     - 14.2

The flags' inputs come from the steer's decision and from one another, so an
early clock trades input slack for output slack one for one. Split evenly,
the rf forward flag would keep about 11 ps on each side and the ls response
flag about 2 ps. The worst hold path out of each flag ends at the next
register's scan input, except for u_rf_ingress.u_request (u_steer.locked[1]).

The gate's enable is also launched by registers that are not flags. On the
same route the worst path from each start point into u_steer.g_link[0]'s
enable is:

::

   ena: u_steer.g_link[0].u_gate.u_cell   -105.1  u_rf_ingress.u_forward.bypass$_SDFF_PN1_
   ena: u_steer.g_link[0].u_gate.u_cell    -99.9  u_rf_ingress.u_response.bypass$_SDFF_PN1_
   ena: u_steer.g_link[0].u_gate.u_cell    -92.7  u_rf_ingress.port_data_head$_DFF_P_
   ena: u_steer.g_link[0].u_gate.u_cell    -84.3  u_rf_ingress.u_response.head_data_head$_DFFE_PP_
   ena: u_steer.g_link[0].u_gate.u_cell    -68.8  u_rf_ingress.u_forward.head_data_head$_DFFE_PP_
   ena: u_steer.g_link[0].u_gate.u_cell    -61.6  u_ls_ingress.u_response.bypass$_SDFF_PN1_

port_data_head is a port register of the rf_in link, under u_port_gate, and
must stay within 56.8 ps of the mean clock arrival. Clocking all six flags
early can therefore take the enable only from -105.1 to about -92.7 ps, and
the head registers of the ingress buffers come next.

The cause is on the capture side. The gate's clock pin sees the clock 136 ps
before its 311 registers (487.4 against 623.4 ps on the global route,
without derates), because the tree builder put three buffer levels between
the gate and its registers, which stand between y = 66.4 and 177.9 um.

Six early flags and hold at both corners (run1)
-----------------------------------------------

run1 split each flag's slack as above (rf forward 120 ps, rf request 125 ps,
rf response 140 ps, the three ls flags 60 ps). The top's clock tree stage now
loads the SS and FF corners, so that hold is repaired at both, and the margin
was raised from 10 to 20 ps to cover the 13.5 ps that SS hold lost between the
tree and the route in build-top8b. The balance placed the early taps within
8 ps of their targets (536.7 to 619.2 ps against 684.8 ps).

::

   Tree built, SS: setup WNS -232.8 ps, TNS -58878.8 ps, hold WNS -107.0 ps
   Tree built, FF: setup WNS 89.0 ps, TNS 0.0 ps, hold WNS -80.4 ps
   [INFO RSZ-0046] Found 8489 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10377 hold buffers.
   global route 20.7 minutes, overflow 3
   global route, func, propagated, SS: setup WNS -175.5 ps, TNS -22104.7 ps, hold WNS -15.2 ps
   global route, func, propagated, FF: setup WNS 258.5 ps, TNS 0.0 ps, hold WNS -32.5 ps

The stage failed on the overflow and kept its database as groute_congested.odb.
scripts/path_share.tcl on it:

::

   path_share:   -175.5    666.9    465.4     42.2    159.3    971.4     65.3     21  u_rf_ingress.port_data_head$_DFF_P_/QN -> u_steer.g_link[0].u_gate.u_cell/ENA
   path_share:    -76.4   1176.5      0.0      0.0      0.0    552.9     20.3     10  rf_in_flit[5] -> u_rf_ingress.held[8]$_SDFF_PN0_/D
   path_share:    -71.1    690.2    587.5     42.2     60.5   1006.8     83.2     19  u_ls_ingress.u_request.head_data_head$_DFFE_PP_/QN -> slice_rf_flit[24]$_DFF_P_/D

- The worst path starts at port_data_head, as the table above predicts. Its
  logic grew from 926.6 to 971.4 ps and its wire from 34.6 to 65.3 ps, and
  the early flags' own paths into the enable were no better than before
  (rf response -169.2 ps while clocked 148 ps early).
- The flags' hold out fell by their offsets, and hold repair found 8,489
  endpoints against 4,437. It inserted 10,377 buffers and left
  u_steer.lock_target[13]'s scan input, after the rf forward flag, at
  -32.5 ps at FF. We did not trace why the repair gave up on it.
- The hold buffers on the link inputs cost setup there: rf_in_flit[5] into
  u_rf_ingress.held[8] has ten levels and -76.4 ps. One overflow is at the
  west edge beside ls_in_flit[48] to [295], and two are on M6 over the slices.

The legalization after hold repair put 18,458 cells into a strip fence and
moved 557 off the slices. We did not separate the share of these moves from
that of the buffers themselves.

Hold at both corners with the old margin (build-top9)
-----------------------------------------------------

build-top9 keeps r31's early clocks on the two request flags (100 and 60 ps)
and the 10 ps hold margin, and keeps both corners in the clock tree stage.
The tree came out as in build-top8b (266 pads, the same balance, push_flit[383]
padded again), and hold repair met its margin at both corners:

::

   Tree built, SS: setup WNS -232.8 ps, TNS -60519.0 ps, hold WNS -88.8 ps
   Tree built, FF: setup WNS 89.0 ps, TNS 0.0 ps, hold WNS -78.9 ps
   Signal wires on M6, SS: setup WNS -101.5 ps, TNS -142.8 ps, hold WNS -89.1 ps
   Signal wires on M6, FF: setup WNS 283.6 ps, TNS 0.0 ps, hold WNS -79.3 ps
   [INFO RSZ-0046] Found 6555 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12595 hold buffers.
   after the tree, func, propagated, SS: setup WNS -223.8 ps, TNS -48401.1 ps, hold WNS 10.1 ps
   after the tree, func, propagated, FF: setup WNS 77.2 ps, TNS 0.0 ps, hold WNS 6.2 ps

Hold at FF takes more than twice the buffers of SS alone (12,595 against
5,670), and the legalization after them put 12,767 cells into a strip fence
and moved 581 off the slices.

The global route of this tree did not finish in the time of this task. Its
first pass left overflow, and the router's eighth and last round against
overflow was still running after 32 minutes (05:56 to 06:28) when we stopped
it, against 20.7 minutes for the whole of run1's route. The machine carried
other runs at a load of about 11. So setup, hold, overflow and port skew on
the global route are not known for this tree.

Gate copies (trial)
-------------------

scripts/gate_copy_trial.tcl replaces a clock gate by a buffer and puts a copy
of the gate (ICGx4) in place of each buffer one level below it, either the
leaf buffers or the buffers that drive them (branch). The copies stand
unlegalized on their buffers' places. It was timed on the placement estimate
with signal wires on M6, which read build-top8b's worst path at -102.3 ps
against -105.1 ps on its global route.

.. list-table:: Gate copies on the placement estimate, M6 signal wires
   :header-rows: 1

   * - Tree
     - Copies
     - Gate clock (ps)
     - Registers (ps)
     - g_link[0] enable
     - g_link[1] enable
     - Setup WNS
   * - build-top8b
     - none
     - 546.6
     - 677.4 to 687.8
     - -102.3
     - +3.8
     - -102.3
   * - build-top8b
     - 4 + 4 at the branch buffers
     - 600.0
     - 687.8 to 703.0
     - -54.8
     - -26.0
     - -54.8
   * - build-top9/run1
     - none
     - 546.5
     - 677.3 to 688.2
     - -101.6
     - -15.1
     - -101.6
   * - build-top9/run1
     - 39 + 38 at the leaf buffers
     - 633.6 to 643.1
     - 667.9 to 682.8
     - -140.3
     - -78.4
     - -140.3
   * - build-top9/run1
     - 4 + 4 at the branch buffers
     - 599.9
     - 687.4 to 703.1
     - -54.0
     - -44.7
     - -67.6

With copies at the leaves the gates see the clock 92 ps later, but the enable
then drives 39 gates over 112 um and loses more than that, even after
repair_design buffered it. Copies at the branch buffers gain 53 ps on the
gate's clock and 47.5 ps on the worst enable. The registers behind them come
10 to 15 ps later, which the balance would take back with fewer pads, and the
enable of g_link[1] loses 30 ps to its fan-out over 130 um. The trial did not
balance, legalize, repair or route, so it is only a direction. Moving the gate
also renames it, which the sign-off's equivalence and clock checks would have
to accept. The next step is to build the branch copies into the clock tree
stage ahead of the balance, so that the pads account for them.

Results
-------

.. list-table:: rdc_top, func, SS unless stated
   :header-rows: 1

   * - Figure
     - Before (build-top8b)
     - Six early flags (build-top9/run1)
     - Hold at FF (build-top9)
   * - Setup WNS, TNS after the tree and repair
     - -223.8 ps, -56.9 ns
     - -223.8 ps, -50.7 ns
     - -223.8 ps, -48.4 ns
   * - Hold WNS after the tree, SS, FF
     - +7.5, -25.7 ps
     - -20.6, -36.0 ps
     - +10.1, +6.2 ps
   * - Hold endpoints found, hold buffers
     - 4,437, 5,670
     - 8,489, 10,377
     - 6,555, 12,595
   * - Port skew after the tree, SS
     - 18.6 ps
     - 18.2 ps
     - 19.1 ps
   * - Global route overflow
     - 0
     - 3 (failed)
     - not finished
   * - Setup WNS, TNS on the global route
     - -105.1 ps, -0.49 ns
     - -175.5 ps, -22.1 ns
     - not finished
   * - Hold WNS on the global route, SS, FF
     - -6.0, -22.3 ps
     - -15.2, -32.5 ps
     - not finished
   * - Port skew on the global route, SS, TT, FF
     - 26.9, 15.7, 11.7 ps
     - 21.6, 14.2, 13.7 ps
     - not finished
   * - Router time
     - 52.6 min
     - 20.7 min
     - stopped after 47 min

build-top8b's stage did not load FF, so its FF hold after the tree was timed
in a separate session on its cts.odb. The figures after the tree are on the
placement estimate with the platform's wires, as the stage reports them.
Port skew after the tree is the stage's own figure (reports/cts.txt), and on
the global route it is scripts/port_skew.tcl, one corner a session.

Runs, time and memory
---------------------

run1 took 1 h 28 min (cts 64 minutes, of which about 26 in hold repair, and
groute 23 minutes, router 20.7 minutes) at THREADS=3 and peaked at 4.3 GB.
build-top9's cts stage took 49 minutes, and its global route was stopped
after 47 minutes at 3.8 GB. The analysis sessions (flag_slack.tcl,
path_share.tcl, port_skew.tcl and the gate copy trials) took 1 to 6 minutes
and up to 2.3 GB each. Those that ran beside a stage used one thread.

Not done
--------

- build-top9's global route was stopped, so hold at FF after the route, the
  route's overflow and the port skew on it were not measured with the hold
  repair at both corners and the 10 ps margin that the flow now holds.
- The channel change was again not judged together with r31's tree, since
  run1's tree differs and build-top9's route did not finish.
- The gate copies were not built into the clock tree stage, so no tree was
  balanced, repaired or routed with them.
- Moving port_data_head and the ingress head registers early was not tried.
- No detailed route, so no extracted timing and no sign-off check.
- Shift mode was not timed, including the flags' scan hold in run1.

The flow's global route on a new machine (b10t)
-----------------------------------------------

The committed top flow of 841f814 (hold repaired at SS and FF in the tree
stage) ran again from synthesis to its global route in b10t, at three
threads, on the slice views written from the tree stage of the rebuilt slice
(``make views-slice SLICE_VIEW_STAGE=cts``, b10s's cts.odb copied with its
keys), since the routed slice's views were not ready. Its stages read::

   after the tree, func, propagated, SS: setup WNS -226.1 ps, TNS -51974.3 ps, hold WNS 10.1 ps
   after the tree, func, propagated, FF: setup WNS 81.8 ps, TNS 0.0 ps, hold WNS 6.2 ps
   [INFO RSZ-0032] Inserted 12560 hold buffers.
   global route 19.5 minutes, overflow 3
   overflow on M2 1, on M4 1, on M6 1
   column 0 to 3 horizontal M6 use 23.8%, 35.9%, 48.3% and 35.4% (limit 70%)
   global route, func, propagated, SS: setup WNS -241.6 ps, TNS -55719.0 ps, hold WNS -6.0 ps
   global route, func, propagated, FF: setup WNS 293.9 ps, TNS 0.0 ps, hold WNS -3.3 ps

So the route that build-top9 did not finish ends with 3 overflows, as run1's
did, and the stage fails on them. Hold repaired at both corners after the
tree loses 16.1 and 9.5 ps to the global route's parasitics, and setup is
15.5 ps worse on the route than after the tree. These views come from the
slice's tree stage, whose clock latency differs from the routed slice's, so
the figures are not those of the final views. The worst paths and the
overflows' places were not read.

The same flow on a third machine (b11t)
---------------------------------------

The machine was replaced again, and the committed top flow (ec73779's flow
files) ran from synthesis to its global route in b11t at three threads, on
the views of the tree stage of the slice rebuilt in b11s (``make
views-slice SLICE_VIEW_STAGE=cts``, then ``make groute-top
SLICE_VIEW_STAGE=cts``, with b11s's stage outputs and keys copied). Every
figure repeats b10t's: -226.1 ps and hold +10.1 and +6.2 ps at SS and FF
after the tree with 12,560 hold buffers, and on the global route (19.6
minutes) 3 overflows, setup -241.6 ps (TNS -55.7 ns) and hold -6.0 and
-3.3 ps (build/rdc_top/reports/groute.txt).

This time the overflows' places and the worst path were read:

- Two of the three overflows lie at the west edge of the die, in the gcells
  at x = 4.0 to 4.6 um and y = 180.7 and 186.4 um, among the ls_in_flit
  port nets and their input buffers (capacity 19 against 20 and 27 against
  28); the third lies over a slice on M6 at (635.0, 290.1) um (capacity 7
  against 8) (reports/groute_congestion.rpt).
- The worst path starts at u_rf_ingress.u_response.bypass (clock at
  674.6 ps) and ends at the enable of u_steer.g_link[0]'s clock gate
  (clock at 461.5 ps, library setup 86.3 ps): 1,090.3 ps from the
  launching clock to the enable, through 22 cells after the register, two
  repair buffers among them. Clocked as late as its launching register, the
  gate would still miss by about 71 ps before pessimism removal, so the gate
  copies of scripts/gate_copy_trial.tcl, which take back part of the
  213.1 ps clock difference, cannot close it alone: the enable's logic is
  too deep for one cycle as placed. The next four paths (-129.3 to -123.1 ps) end at slice_ls_flit
  registers behind the same ingress decode (reports/groute_setup.txt).

Not done: no change was made to the top's flow in this session, so none of
the overflows or paths above has been fixed; the top has not read the
routed slice's views and has no detailed route.

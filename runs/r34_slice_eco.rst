0.92 GHz ECO of the slice on its clean route
============================================

The rounds of the 0.92 GHz timing ECO (issue 12, section ECO) ran for the
first time on a routed slice without router markers. Every run is in
build-eco9 at four threads, from a worktree of s9-eco9, and every figure below
is in func at 1,086 ps, extracted with the kit's rules unscaled as sign-off
extracts (``eco/extract.tcl``).

Start
-----

The plan was to start from build8's final database written after its eco
stage. That stage failed on build8 with 74 new router markers (next section),
so it wrote no eco.odb and the final stage did not run after it. The ECO
therefore starts from the final database that build8 already held, which the
final stage wrote from routed.odb with ``SLICE_ECO=0`` (r32): the clean route
of r29's tree with fill, 0 router markers (droute_drc.rpt is empty) and no
post-route repair. Both files were copied to build-eco9/frozen, so that a later
run in build8 cannot change the ECO's start, and the ECO was pointed at them::

   make eco92-slice ECO_BUILD=/var/cache/irkutsk-rdc/build-eco9 \
     ECO92_START_rdc_slice=/var/cache/irkutsk-rdc/build-eco9/frozen/final.odb \
     ECO92_MARKERS_rdc_slice=/var/cache/irkutsk-rdc/build-eco9/frozen/droute_drc.rpt THREADS=4

``make -n`` showed only the copies, the patched SDC and the ECO's own steps.
At 1,086 ps this database misses setup by 96.0 ps at SS on 2,613 endpoints
(TNS -38.62 ns) and hold by 10.8 ps at FF. The worst path runs from
``home_entry[38]`` into ``u_engine.wb_data_held``. The known risk meets its
period with 35.6 ps to spare, from ``u_engine.wb_valid[4]`` into the clock
gate of writeback key 6, so it is not the first path to fail here.

Why the routes failed
---------------------

build8's eco stage (691 nets in four batches of 200, five router iterations)
ended with 74 markers that were not there before, 50 of them M2 shorts. We
read 31 of them against build8's eco_violations.odb. 30 lie inside a hold
buffer that the stage placed where fill stood, and the last inside the input
buffer that one of those drives. Each names one net that the stage routed and
one that it held::

   Short M2 (16.5460 134.4060) net10627 (routed) net4573 (held)   in hold10644 (BUFx2)
   Short M2 (14.6830 122.7960) clknet_leaf_11_... (held) net10700 (routed)   in hold10717 (BUFx2)

The held nets' M2 wires were laid over the fill, so they cross the new cell's
pins, and the batch cannot move them. The size round's first pass shows the
same picture: 73 of its 74 markers name one routed and one held net.

Changes
-------

- The repair passes of ``eco_held.py route``. After the batches, every net
  that a marker names, held or routed, loses its wires and is routed again
  while every other net stays held. Each marker's nets go in the same batch,
  and the batches run from west to east, as many as the first pass had. At
  most three passes run. The eco stage uses the same script, so it gets the
  passes too, but it has not been run again with them.
- ``eco_held.tcl`` takes the wires off a touched net that still has them,
  which only a repair pass routes.
- ``eco_held.py route --resume N`` goes on from batch N's spliced DEF, and
  ``--repair-from`` with ``--first-repair`` gives a finished route more passes
  on the reports that stand.
- The size round named the pin swap ``swap_pins``, which stopped openroad with
  an uncaught ``Invalid move type: swap_pins``. The move is ``swap``.
- In eco.mk a round's report session (``eco/round_after.tcl``) ran even when
  its repair session had failed, because ``eco_env`` ends with ``;``. It is now
  a subshell of its own, and each round is a make target of its own on the
  database of the round before, so a round that fails runs again alone.
- The rounds, the ECO's final stage and the change check read the SDC again
  once the SPEF is in (Sign-off, below). This came last, and nothing in the
  tables ran with it.
- The clock round resizes leaf buffers with ``swapMaster``, which refuses a
  dont_touch instance (ODB-0368), and every round holds the clock cells with
  dont_touch. The clock round now releases each leaf for its own resize.

No round's sequence removes buffers. The swap round runs ``vt_swap``, the size
round ``sizeup,swap`` and the buffer round ``buffer,split,clone``, each with
``-skip_last_gasp``, so the GRT-0703 of buffer removal cannot occur in them.
The log of each round prints the sequence (``RSZ-0100 Repair move sequence:
VTSwapSpeed`` and ``SizeUpMove SwapPinsMove``). repair_timing still runs its
critical Vt swap phase after the sequence, which is why the size round also
swapped 359 cells.

Rounds
------

Round 1 (swap) worked on the worst 10% of the violating endpoints with Vt
swaps alone, as in r26. It kept every wire, so it routed nothing (15 minutes)::

   [INFO RSZ-0094] Found 2613 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 261 out of 2613 (10.00%) violating endpoints...
   [INFO RSZ-0051] Resized 605 instances: 0 up, 0 up match, 0 down, 605 VT

Round 2 (size) sized up and swapped pins on the worst 10% of the 281
endpoints left, and then repaired hold with the round's 6 ps margin::

   [INFO RSZ-0051] Resized 377 instances: 18 up, 0 up match, 0 down, 359 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.
   [INFO RSZ-0046] Found 361 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 351 hold buffers.

Its route took 758 nets in four batches of 200 (42 minutes, 7.9 GB at the
most, in batch 2 in the middle of the slice) and left 74 markers. The first
repair pass ran first as a single session over its 106 nets, which passed
10.4 GB in its first iteration. We stopped it there, and since then a pass
runs in batches. The route then went on from batch 3's DEF (``--resume 4``):

.. list-table:: The size round's route (build-eco9, reports/round_size_route.txt)
   :header-rows: 1

   * - Pass
     - Nets routed
     - Of them held before
     - Batches
     - Minutes
     - Markers left
   * - first
     - 758
     - 0
     - 4
     - 42
     - 74
   * - repair 1
     - 106
     - 54
     - 4
     - 36
     - 10
   * - repair 2
     - 10
     - 3
     - 4
     - 11
     - 1
   * - repair 3
     - 2
     - 1
     - 1
     - 1.7
     - 0

The second pass split the last marker's two nets (``_26869_`` and
``net10512``) into two batches, and the net routed alone shorted to its
partner's new wire again. Passes now keep a marker's nets together. The third
pass ran with ``--repair-from`` on the second pass's reports, and its own
session then wrote the round's report (``eco/round_after.tcl`` by hand, with
make's environment)::

   markers before 0, after 0
   new markers 0, 0 of them in the region
   eco_markers: no new marker

Result
------

With the rounds ``swap size`` the ECO's final stage, GDS and change check ran
by make (``ECO92_ROUNDS="swap size"``, the two rounds' databases kept with
``-o``). The rounds' shares are of the 50,465 instances that a round counts
(taps among them, fill aside), the change check's of the frozen level's 44,987
(fill and taps aside).

.. list-table:: The slice's ECO at 1,086 ps (build-eco9, reports/round_*.txt and eco_check.txt)
   :header-rows: 1

   * - Figure
     - Frozen (build8 final)
     - After round 1 (swap)
     - After round 2 (size)
     - ECO final (eco_check)
   * - Setup WNS at SS (ps)
     - -96.0
     - -12.9
     - -13.0
     - -13.0
   * - Setup TNS at SS (ns)
     - -38.62
     - -1.15
     - -0.04
     - -0.0
   * - Violating setup endpoints at SS, by the next round's repair_timing
     - 2,613
     - 281
     - 8
     - -
   * - Hold WNS at FF (ps)
     - -10.8
     - -10.8
     - +5.4
     - +5.4
   * - Known risk at SS (ps)
     - +35.6
     - +35.3
     - +41.3
     - +41.3
   * - Added
     - -
     - 0
     - 351 (0.70%)
     - 351 (0.78%)
   * - Resized
     - -
     - 0
     - 17 (0.03%)
     - 17 (0.04%)
   * - Swapped
     - -
     - 605 (1.20%)
     - 359 (0.71%)
     - 963 (2.14%)
   * - Moved
     - -
     - 0
     - 4 (0.01%)
     - 4 (0.01%)
   * - SLVT cells
     - 0
     - 605 (1.34%)
     - 964 (2.13%)
     - 964 (2.13%)
   * - Nets rerouted
     - -
     - 0
     - 758, and 58 held neighbours in the repair passes
     - -
   * - New router markers
     - 0 (route)
     - 0
     - 0
     - -

The change check passes::

   changed        1331    2.96% (at most 4.0%)
   moved             4    0.01% (at most 2.0%)
   SLVT            964    2.13% of 45338 (at most 32.0%)
   nets of two or more pins without wires: 0
   setup WNS -13.0 ps, TNS -0.0 ns at SS; hold WNS 5.4 ps at FF
   known risk 41.3 ps at SS, u_engine.wb_valid[4]$_SDFFE_PN0P_/QN to u_writeback_table.g_key[6].u_gate.u_cell/ENA
   eco_check: PASS

Setup still misses at 1,086 ps on 8 endpoints, and the five worst start at
input ports (``rst_n`` four times, then ``in_rf_valid`` into the first clock
gate of the remote request queue at -2.4 ps). The worst three are the reset
input ``rst_n`` into ``u_input_queue.yielding[1]``, ``[2]`` and ``[4]``,
which arrive through the reset's buffer tree (five SLVT buffers) and an AO22x1
of 104 ps, after the 700 ps port budget, which leaves these paths 386 ps at
the new period. The known risk meets setup with 41.3 ps to spare. The
writeback data path (``home_entry[38]`` into ``u_engine.wb_data_held``, -96.0
ps before) is no longer among the five worst.

The ECO's final stage reads setup -64.3 ps at SS and TNS -7.85 ns on its own
SPEF, whose SS resistance is scaled to the corner's temperature (r26), with
hold +5.5 ps at FF. The change check and sign-off extract unscaled.

Sign-off
--------

Two checks of ``signoff/rdc_slice_eco.toml`` read the ECO's final database,
each with its own output folder, with ``-D
frozen_slice=/var/cache/irkutsk-rdc/build-eco9/rdc_slice/start.odb`` and the
worktree's ``build/eco92`` linked to build-eco9.

``--only frozen`` (eco9_frozen, 180 s)::

   OPEN  frozen       6 of 7 items passed, 180 s
           fail listed: 1 frozen.except names that match no change: clkbuf_leaf_*

Ports, logic, clock tree, pins, pin order and outline pass with no change.
Sign-off counts 351 cells added, 980 resized (our 963 swaps and 17 resizes), 4
moved and 810 nets rerouted. The leaf clock-buffer exception still matches no
change, because no final database holds a leaf resize (the clock round below
kept none), and its pending row now says so.

``--only slack -j 2`` (eco9_slack, 495 s)::

   FAIL  slack        35 of 36 items passed, 495 s
           fail setup/func/SS: -0.026695 ns (at least 0), rst_n to u_input_queue.yielding[1]$_SDFFE_PN0P_/D; 393 of 14340 endpoints miss, by 1.755 ns in all
   figures: period_ns=1.086 setup_slack_ns=-0.026695 hold_slack_ns=0.005595

Hold is met in every mode and corner (+5.6 ps). Setup fails on 393 endpoints
where our own check sees 8. On the worst path the cells and wires agree to
within a picosecond, and the difference lies in the input budget's reference:
sign-off counts the 700 ps from a clock arrival of 310.9 ps
(``job_data0[487]``), while the rounds and the change check count it from
297.2 ps. The SDC counts its budgets from ``at_mean_arrival``, which
measures the clock tree with the parasitics in place when the SDC is read, and
``eco/load.tcl`` read it before any SPEF. A session on the ECO's final
database with the change check's SPEF shows it (build-eco9/sdc_order)::

   SDC read before the SPEF: setup WNS -13.0 ps, TNS -0.043 ns, 8 endpoints under 0
   SDC read again after the SPEF: setup WNS -26.3 ps, TNS -1.612 ns, 377 endpoints under 0

The second reading is within 0.4 ps of sign-off's. Every input and output
budget of the rounds and of the change check was therefore about 13 ps looser
than sign-off's, and the rounds repaired against those budgets. The rounds,
the ECO's final stage and the change check now read the SDC again once the
SPEF is in (``eco_read_spef``). The change check's self-test passes with it,
but no round has run with it yet.

Round 3 (buffer)
----------------

The buffer round ran on the size round's database (``make
.../round_buffer.odb`` with the first two rounds kept with ``-o``) and
stopped openroad in its first repair pass::

   [INFO RSZ-0100] Repair move sequence: BufferMove SplitLoadMove CloneMove
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [WARNING RSZ-0075] makeBufferedNet failed for driver rebuffer6913/Y
   [WARNING RSZ-0075] makeBufferedNet failed for driver _49714_/Y
   .../stl_vector.h:1149: ... operator[](size_type) const [with _Tp = int; ...]: Assertion '__n < this->size()' failed.
   Signal 6 received
    7# grt::GlobalRouter::removeWireUsage(odb::dbWire*)
    8# grt::GlobalRouter::updateDirtyNets(...)
   10# est::EstimateParasitics::updateParasitics()
   11# rsz::RepairSetup::repairSetup_Legacy(...)

Both drivers belong to the reset tree of the failing paths. By the stack, the
global router's incremental mode, which every round starts, was taking the
wires of a net that the buffering had marked dirty out of its grid when an
index ran past its vector. We have not looked for a workaround yet.
The round's report session did not run after the failure, as it should not.

Round 4 (clock)
---------------

With the buffer round failed, the clock round ran on the size round's database
(``ECO92_ROUNDS="swap size clock"``, the first two kept with ``-o``). Its
leaves no longer stop on ODB-0368. It tried two resizes and kept neither,
since neither met its rule (lower TNS at SS, hold at FF no worse, no new slew
or capacitance violation)::

   leaf clock buffers resized: 0 of 2 tried
   nets rerouted: 0, 0 of them with changed pins or cells

The worst endpoints are fed from input ports, so the round can only reach
them through a later capture clock. On its own extraction the round's database reads as the size round's::

   after: setup WNS -13.0 ps, TNS -0.04 ns at SS, hold WNS 5.4 ps at FF, known risk 41.3 ps

Not done
--------

- Setup is not met at 1,086 ps, neither by our check (-13.0 ps, 8 endpoints)
  nor by sign-off's slack check (-26.7 ps, 393 endpoints). The rounds worked on
  10% of the violating endpoints each, as ``eco_round_setup_tns`` sets.
- The buffer round fails in the global router's incremental update, and no
  workaround has been tried. No final database holds a buffer or clock round.
- The rounds ran with the SDC read before the parasitics, so their figures and
  the change check's count the port budgets about 13 ps looser than sign-off.
  The fix is committed but no round, final stage or change check has run
  with it. Read as sign-off reads it, the ECO's final database misses setup
  by 26.3 ps on 377 endpoints.
- The ECO started from build8's final database without post-route repair,
  because build8's eco stage failed. The eco stage has not been run with the
  repair passes. build8's folder was only read.
- The repair passes of the size round ran from its stopped route by hand
  (``--resume``, ``--repair-from``), with the committed script, and the round's
  report session by hand with make's environment. A make run of the whole
  ECO from build-eco9/frozen has not repeated them.
- Of sign-off's checks only frozen and slack read the database. Routing, DRC,
  LVS, electrical, equivalence and the rest have not run on it.
- The 74 markers of build8's eco stage were read 31 of 74 against its
  database. The size round's were classed by their nets only.
- The repair passes described above (batches by strip, ``--resume`` and
  ``--repair-from``) were written on this record's branch at the same time as
  the eco stage's own passes (r35). The integration kept the eco stage's
  version of ``eco_held.py``, which the eco stage of build8 was running, so
  the merged flow routes a round's nets in one batch with up to three passes
  over the nets that the markers name, and has no ``--resume``. No round has
  run on the merged script.

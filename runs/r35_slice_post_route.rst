Post-route repair of the slice's clean route
============================================

build8 holds the slice's first clean route (r32). Sign-off's slack check on it
read setup -46.0 ps at SS on 75 endpoints and hold -10.8 ps at FF on 19, and
the final stage's report had 203 pins over max slew at SS. The eco stage
repairs those on the routed database and routes the changes with every other
net held (``eco_held.py route``). It had never run on a clean route. Every
trial below ran in build8 with ``make eco-slice THREADS=8`` from the worktree
whose build link points there.

What stopped the stage
----------------------

- **Buffer removal.** The first run stopped in repair_timing's first move::

     [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  Removing a buffer merges the global routes of its two nets, and on a
  detailed route the merge finds no segment at the buffer's pin. Setup repair
  now passes ``-skip_buffer_removal``. It also works on every violating
  endpoint (``eco_setup_tns`` 100), since the worst endpoint alone left 46 of
  47 endpoints failing.
- **Held nets cannot make way.** Batches of 200 nets for five iterations
  left 74 new markers on the 691 touched nets, 50 of them M2 shorts against
  held nets. One batch of all 743 nets still left 60 after six iterations, and
  its seventh, which works on stubborn tiles with larger windows, passed 36 GB
  and was killed by the kernel. The route now runs six iterations (0 to 5) on
  one batch and then up to three more passes, each of which routes again every
  signal net that the remaining markers name, held nets among them. With
  clock nets left out of those passes the markers went 60, 31, 3 and 1, and
  the last was a short against a leaf clock wire, so clock nets are now
  included. Names are compared without the DEF's escapes, since the router's
  reports and the database escape brackets and port nets are not escaped.
- **Slew.** 92 of the 122 pins over max slew at SS after the route were scan
  enable pins of nets with up to 77 loads, driven by one BUFx24. Repair skips
  a net under case analysis, and on slew alone it did not split these nets.
  The stage now frees scan_en as placement does and sets a fanout limit
  (``eco_max_fanout``). On the extracted route a limit of 24 took a trial from
  122 to 2 pins by repair's own estimate, but it also buffered 435 data nets
  and left 2,586 endpoints under the setup margin, so the limit is 40.
- **Setup lost in the route.** The repair estimated +2.0 ps and the route
  read -17.8 ps, on the move class into u_data7's write data through three
  write bus buffers of 75 to 136 ps each. Setup is now repaired to a 20 ps
  margin.
- **SDC order.** The stage read its SDC before the SPEF, so the port budgets
  counted from a mean clock arrival without the tree's wires, about 13 ps
  looser than sign-off (found by r34). The eco and final stages now read the
  SDC again after each SPEF. With it the stage's figures before repair equal
  sign-off's slack check exactly (75 setup and 19 hold endpoints, -46.0 and
  -10.8 ps).

A whole-database route in the router's incremental mode, with no net held,
was tried on the stage's DEF and guides and stopped: its first iteration
reached 20% in 5.8 minutes at eight threads, against about 2 minutes at
twelve for the full route, so it routes every net again.

Trials
------

.. list-table:: build8, eco stage, SS unless stated, our extraction as sign-off extracts
   :header-rows: 1

   * - Trial
     - Change
     - Cells added, nets routed
     - Markers
     - Setup after route
     - Hold at FF
     - Slew pins SS, FF
   * - before repair
     - -
     - -
     - 0
     - -46.0 ps (75 endpoints)
     - -10.8 ps
     - 203, 263
   * - 1
     - committed stage
     - stopped by GRT-0703
     - -
     - -
     - -
     - -
   * - 2
     - no buffer removal, every endpoint, batches of 200
     - 339, 691
     - 74 new
     - -18.5 ps
     - +5.6 ps
     - 104, 192
   * - 3
     - one batch, scan_en freed, slew margin 10%
     - 367, 743
     - killed at 36 GB, 60 after iteration 5
     - -
     - -
     - -
   * - 4
     - repair passes without clock nets
     - 367, 743
     - 1 new (60, 31, 3, 1)
     - -17.8 ps
     - +5.6 ps
     - 122, 201
   * - 5
     - fanout 24, setup margin 20 ps, clock nets in passes
     - 1,268, 2,160
     - stopped in the route
     - -
     - -
     - -
   * - 6
     - SDC read after the SPEF, fanout 40
     - 779, 1,420
     - 0 (125, 20, 4, 0), 60.4 minutes
     - -100.9 ps (TNS -6.0 ns, 351 endpoints)
     - +4.9 ps
     - 97, 27
   * - 7
     - no fanout limit (841f814)
     - not known
     - lost with the machine
     - -
     - -
     - -
   * - 8 (b10s)
     - trial 7's settings on the rebuilt route
     - 353 added, 26 resized, 123 swapped, 11 moved; 770
     - 1 new (62 after the batch, 0 passes left it at 1)
     - -43.8 ps (TNS -2.3 ns, 165 endpoints)
     - +4.3 ps
     - 104, 205

DRC on the clean route
----------------------

Sign-off's DRC check alone ran on a copy of build8's final GDS without the
post-route repair (drc_b8, 28 minutes)::

   FAIL  drc          3 of 4 items passed, 1694 s
         fail pending/*: nothing fails under the pending row rdc_slice:drc: remove the row
         note: the deck ran on 73 of the die's 361 windows; --seed draws others
         note: 23665 markers lie in 11 rules that stock blocks break too, and are not judged

So the deck finds no marker in the rules it judges on the clean route, and
the only failure is the pending row that still lists the markers of base7's
unfinished route. That row is now removed from signoff/pending. The deck
has not read a GDS of the eco stage, which changes the layout, and it judged
73 of the 361 windows only.

Trial 6 shows why the fanout limit went out again. A limit of 40 buffered
263 data nets as well as scan enable, and its small buffers went into the
repeater chains of long data nets (for example copy_source_way[0] into
u_data2's address pins), so setup after the route fell from -46.0 to -100.9
ps although the route ended with no marker. Trial 7 (841f814, no fanout
limit, with every other change of trials 2 to 6) was running when the machine
was replaced, and its reports and database were lost with build8.

Rebuild of the clean route
--------------------------

The new machine had no build folder, so the slice was rebuilt from an empty
one (b10s) on 841f814, from a worktree of its own, with ``make groute-slice
THREADS=12`` and then ``make route-slice THREADS=12 DROUTE_ITERATIONS=11``.
The stages up to the routed database are the same as at 8b51104. Synthesis
to the tree took 64 minutes, the global route 6, the detailed route 91.9
minutes with a peak of 22.3 GB. The router's markers after each iteration
repeat build8's exactly::

   22106  6055  5581  631  231  48  8  7  7  0
   [INFO ANT-0002] Found 0 net violations.

So the slice's clean route rebuilds from committed files. The eco stage's
figures before repair on b10s equal build8's (setup -46.0 ps on 75
endpoints at SS, hold -10.8 ps on 19 at FF, 203 and 263 pins over max slew).

Trial 8 ran the eco stage of 841f814 (trial 7's settings) on b10s at eight
threads, in 44 minutes. The repair estimated setup +8.4 ps and hold +6.0 ps
at FF on the changed nets, with 304 hold buffers. The batch of 770 nets left
62 markers, and the repair passes ended with one new marker, an M2 short
between _01653_ and net10544 at (87.97, 139.77) um, so the stage failed
(reports/eco_markers.txt)::

   after SS: setup WNS -43.8 ps, TNS -2333.6 ps, hold WNS 16.0 ps
   after FF: setup WNS 65.7 ps, TNS 0.0 ps, hold WNS 4.3 ps
   after: 0 hold endpoints and 165 setup endpoints violated
   after SS: 104 pins over max slew, 0 over max capacitance
   after FF: 205 pins over max slew, 0 over max capacitance

The worst path starts at rst_n, whose input delay is 700 ps, and loses
120.3 ps in one repair buffer (rebuffer6913, BUFx12f) driving a long wire to
u_engine.wb_valid[7]; trial 4's worst was the move class into u_data7. So
without the fanout limit setup after the route is again about 44 ps short of
the repair's estimate on a few long nets, and the stage's 20 ps margin does
not cover it. Make then started the failed stage again for the final stage;
that copy was stopped, and the final stage ran on the route without the
post-route repair (``SLICE_ECO=0``) for a whole sign-off run (slice10).

Not done
--------

- No trial of the eco stage has yet given a route with no new marker, setup
  met and slew met together: trial 4 came closest on markers and setup
  (1 marker, -17.8 ps), trial 6 on markers and slew (0 markers, 97 and 27
  pins), and trial 6 lost setup.
- The 92 scan enable pins over max slew at SS of trial 4 are not split
  without a fanout limit, which hurt setup elsewhere. A limit on the scan
  enable net alone has not been tried.
- Sign-off has not read any database of the eco stage.

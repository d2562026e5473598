rf_out at other workload orders, and the socket-full flags in the east strip
============================================================================

On 1a1db89 the workload moved 1,000 flits in every window at the bench's own
seed, but rf_out moved 998 in one window at seeds 68, 92, 211 and 415 of 640.
After the top's clock tree its worst path ran from the steer's socket_full
flops in the west strip across the die into the ls_out round start in the
east strip (-207.3 ps at SS, b16u), and a copy of the flags registered in the
east strip (r42) failed 13 of 640 seeds. This record covers the cause of the
shortfall, the egress scheduler change that mends it and takes the flags
from a copy of its own, and the bench test.

Cause
-----

A monitor bound into the bench for this work (not committed) printed the
scheduler's grants, each slice's waiting packets, the steer's credit counts
and the rf_in forward buffer's head every cycle of the four runs, built as
``make known-misses`` builds the bench. At each seed one slice had four
rf_out responses waiting, its forward credits were zero, and its FwdGetM
stood at the head of the in-order rf_in forward buffer for 23 to 39 cycles.
The buffer's other three forwards waited behind it and the fabric sent no
more, so the other slices ran out of responses. When the slice at the head
got a forward credit back, its own responses had drained, and the forwards
released behind it reached their slices too late for the next rf_out grant
slot. Seed 68, slice 4, shows both parts:

.. list-table::
   :header-rows: 1

   * - Cycle
     - ls_out grant
     - rf_out grant
     - Socket-full slices
     - Slice 4 responses waiting
     - Slice 4 forward credits
     - Forward buffer head
     - Slices with rf_out packets
   * - 26039
     - 4
     - -
     - 3, 4, 6, 7
     - 4
     - 0
     - 2
     - all
   * - 26043
     - 4
     - -
     - 4, 6, 7
     - 4
     - 0
     - 4
     - all
   * - 26045
     - 4
     - -
     - 4, 6, 7
     - 4
     - 0
     - 4
     - all
   * - 26046
     - -
     - 0
     - 4, 6, 7
     - 4
     - 0
     - 4
     - all
   * - 26047
     - 4
     - -
     - 4, 6, 7
     - 4
     - 0
     - 4
     - all
   * - 26078
     - -
     - 4
     - 3, 7
     - 2
     - 1
     - 4
     - 4
   * - 26082
     - -
     - 4
     - 7
     - 1
     - 0
     - 0
     - 4
   * - 26083
     - 0
     - -
     - 7
     - 0
     - 1
     - 1
     - none
   * - 26084
     - -
     - -
     - 7
     - 0
     - 1
     - 2
     - none
   * - 26085
     - 7
     - -
     - 7
     - 0
     - 1
     - 3
     - 4, 5

Slice 4 was socket-full, so ls_out started its round there and granted it in
every other cycle. The rf_out picks fell in the cycles between, when slice 4
was blocked by that grant, and the rf_out round passed it three times in a
row. At seed 92 the two outputs picked in the same cycles, and slice 6, then
socket-full, lost the conflicts by turn. At seeds 211 and 415 slices 1 and 6
had four responses waiting when their forwards reached the head, as at the
other two, but their ls_out grants were not followed cycle by cycle. The
rf_in response buffer and the ls_in forward buffer held no flit in any
window of the four runs, so neither took part.

Mend
----

After an rf_out grant the next rf_out round starts at the lowest slice with
three or more responses waiting, for three grants in a row at most, as the
ls_out round start does for a socket-full slice (0ff0b40). With it, the
ls_out round start can see the flags one cycle late, so the egress scheduler
registers them in slice_full, under u_egress_scheduler. The existing east
strip fence takes those flops, and the wire across the die runs from flop to
flop. An exact copy loaded from the next state of socket_full was not
taken, since that state follows the steer's credit take, the last step of the
steer decision, and would have put the decision on the wire.

Letting rf_in forwards pass a forward for a slice without credit, with the
request buffer's reordering, also passed every seed, but it cost 515 cells
and 740 with the late copy, against 16 left under the ceiling. Keeping the
rf_out round at a slice that it had to pass, tried on the four seeds alone,
left seed 68 at 998.

The bench's workload run now takes orders 415 and 68 after its own, each
from a clk reset (c6238ac). Sign-off's bench on 1a1db89's RTL with that test::

   FAIL  bench        15 of 16 items passed, 210 s
           fail run/test=workload: BENCH FAIL workload seed 415: window 2 moved 1000 flits on ls_out and 998 on rf_out in 1000 cycles, below 999

and on 0ff0b40's RTL::

   PASS  bench        16 of 16 items passed, 216 s
   figures: bench_out_beats_per_kcycle=1000 bench_cycles=89462 bench_hit_latency_cycles=11 bench_slice_beats_per_kcycle=1000

Seeds 1 to 640, one bench binary, six runs at a time::

   workload-seeds: lowest window 1000 flits on ls_out, 999 on rf_out
   workload-seeds: PASS, seeds 1 to 640

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - Seeds passed of 640
     - Lowest window, ls_out
     - Lowest window, rf_out
     - Top cells
     - Run
   * - 1a1db89
     - 636 (68, 92, 211 and 415 fail)
     - 1,000
     - 998
     - 31,984
     - h-rtl17-seeds-main, base_synth
   * - late copy alone (5870b7c)
     - 627
     - 1,000
     - 993
     - 31,775
     - h-rtl16, r42
   * - forwards pass
     - 640
     - 1,000
     - 999
     - 32,499
     - h-rtl17-trial-forward, scratch synthesis
   * - forwards pass, late copy
     - 640
     - 1,000
     - 999
     - 32,724
     - h-rtl17-trial-forward-late, scratch synthesis
   * - rf_out round start, no limit, late copy
     - 640
     - 1,000
     - 1,000
     - 32,320
     - h-rtl17-trial-backlog, syn_q2
   * - 0ff0b40
     - 640
     - 1,000
     - 999 (seed 70)
     - 31,828
     - h-rtl17-seeds, h-rtl17

One slice's beat rate stays 1,000 per 1,000 cycles and the hit latency 11
cycles (test=one_slice). The slice's bench passes 15 of 15 items, coverage
reads 98.9% of lines and 98.6% of branches, with nothing left in the egress
scheduler, and the top's mutants 28 of 30 and 19 of 20, with survivors 3, 20
and 99 as before (937 s at six jobs). Sign-off's early check on the new
synthesis netlist passes lock, exceptions, constrained and sdc with 7
exceptions and 244 excepted endpoints, as before, without the slice's
Liberty, so the paths to and from the slices were not judged there.
``make known-misses`` with the empty seed list runs no workload and still
shows the Done that arrives before the relayed Data.

The top synthesizes to 31,828 cells and 9,096 flops, against 31,984 and
9,086 on 1a1db89. Equal forms of the new logic gave 31,828 to 32,447 cells,
so the count says more about how abc maps a form than about the logic
added, which is ten flops and a few dozen gates.

The workload run now takes about 12 s instead of 4.5 s, and sign-off read
38.3 s for all runs of the top's bench beside another sign-off run, close to
the bench's budget of 40 s. Its length, which sign-off records as
bench_cycles, rose from 31,715 to 89,462 cycles, so the bench figures of
both levels were recorded again in the table of sign-off figures
(h-rtl17-record-slice, h-rtl17-record-slice-eco and h-rtl17-record-top). The power check of each
configuration now names the workload with +workload_seed=5, which takes the
bench's own order alone. That run matches the workload run before c6238ac
cycle for cycle (31,847 cycles in both, built as known-misses builds the
bench), so power and IR drop keep the activity that their figures rest on.
No power or IR check was run here.

Not checked
-----------

- No layout stage ran on the new RTL, so the slack that the copy gains after
  the top's clock tree, and whether slice_full lands in the east strip, are
  not measured.
- Orders 92 and 211 run only in ``make workload-seeds``, outside CI.
- The rf_in forward and response buffers stay in order. The workload never
  loaded the response buffer, and no test holds a slice's forward at the
  head for a reason other than a full response queue.
- The limit of three rf_out grants in a row is fair to the other slices by
  argument only.
- gatesim, the slice's own mutant draw and the whole sign-off run were not
  run.

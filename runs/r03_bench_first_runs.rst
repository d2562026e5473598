First bench runs against the RTL
================================

The testbench was written from the specification alone. Its first run through
sign-off passed 3 of 11 runs (one_slice, same_set, forward_writeback). Every
failure was traced at the ports to the design, not the bench.

::

   fail run/test=registers: BENCH FAIL cycle 2611: ls_out: FwdGetS line 5000063d0e ...
        reads memory version 0, but version 23 has not been written back (MemWr behind)
   fail run/test=prb_saturation: BENCH FAIL cycle 4510: saturation: only 0 of 24
        forwards answered while the request class was full
   fail run/test=workload: ... traffic still open after 20000 cycles

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause
     - Fix
   * - forward to the memory socket overtakes a MemWr
     - the specification had no rule for it: the MemWr waits for staging while
       the forward leaves at once
     - a local line is busy while a writeback entry holds its data, and the
       memory socket applies one line's messages in link order (plan and
       interface note updated)
   * - forwards starve behind a full request class (DR1), a fill is never
       delivered (DR4), deadlock in random traffic, ls_in at 0.28 requests a
       cycle
     - the top's steer let a link head with no slice credit claim the slice, so
       the other link was locked out of it
     - only a head that holds its slice credit claims the slice
   * - remote requests to one line served out of order after a directory
       eviction
     - the eviction opened while a queued request of the same line was ready,
       leaving two chain ends
     - the lookup prefers the queued request as the chain end

After the fixes all 11 runs pass (run bench_now2: 15 of 15 items), and the
workload measures out_beats_per_kcycle 1000 (the goal needs 998.6). Random
traffic with seeds 2 to 500 passes in a separate Verilator build.

One figure stays short: the one-slice run measures slice_beats_per_kcycle 666,
where a slice taking a request every other cycle would give 1000. It is listed
in signoff/pending.

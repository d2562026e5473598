Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked only from the requirements and the plan. Each finding below came with a
failing case, and each was fixed in the plan before the RTL was written. The
last column names the test or run that must show the fix holds. The bench runs
are named by their plusargs in the top's design file, and the runs by their
records under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - One credit for all classes: a slice with a full PRB fills its input with
       socket reads, and the fills that would free entries wait at the top.
     - high
     - Credits and an input-queue slot per class, scheduled egress with ready
       pulses and grants per class, downstream credit taken at the grant.
     - protocol model deadlock check; bench run test=prb_saturation
   * - DR2
     - One pool for own misses, home transactions and forwards: two nodes
       missing on each other's lines fill both pools and wait for ever.
     - high
     - PENDING_ENTRIES counts own misses only. Home transactions, queued
       requests and socket operations use the home and forward table, with two
       entries kept for forwards.
     - protocol model with two remote nodes; bench run test=prb_saturation (both
       links on one slice)
   * - DR3
     - The next lookup reads a tag, holder or directory row before the previous
       decision writes it, so a sharer or a tag is lost.
     - high
     - Same-set bypass from the decision into the next lookup's result.
     - pipeline model; bench run test=same_set
   * - DR4
     - A fill needs a writeback entry that frees only after fills complete.
     - high
     - The miss picks its victim and reserves its writeback entry when it is
       decided, so a fill is never refused.
     - bench run test=writeback_full
   * - DR5
     - The planned workload could not reach one beat per cycle, because fabric
       reads of local lines are served by a socket.
     - medium
     - The workload sends hitting reads on the local-socket link and forwards
       for lines held here in M on the fabric link.
     - bench run test=workload, FIGURE out_beats_per_kcycle and the
       specification's throughput goal
   * - DR6
     - A one-packet egress register per slice limits a slice to 0.4 beat per
       cycle.
     - high
     - Scheduled egress: data stays in the data SRAM until its grant. The hit
       path is exactly 11 cycles.
     - bench run test=one_slice (beat rate and the 11-cycle assertion)
   * - DR7
     - The first access after a clk reset reads SRAM state that no reset
       cleared, and a flit sent into a slice still in reset is lost.
     - high
     - A walk over all 128 sets after every clk reset, slice credits returned
       after the walk, top credit counts leaving reset at zero.
     - bench run test=clk_reset; the four-state check after reset
   * - DR8
     - A reset of one side of the register port leaves the handshake without a
       defined outcome (data changing under reg_ack, a write landing twice).
     - medium
     - A synchronized clk-in-reset flag ends an open transfer with reg_error,
       and the clk side acts only on a new rise of the request.
     - bench run test=reg_reset
   * - DR9
     - A data-macro pin channel of 10 um cannot carry its 523 nets out north
       (108% of the vertical tracks).
     - high
     - Data row 10 um above the south edge, write data leaving south and read
       data north, a gap of 10 um above each channel.
     - slice global route on the first floorplan, with its congestion map in
       runs/
   * - DR10
     - The top's buses overfill M6 over the slices (81% at column 3) and the
       channel crossings (91%).
     - high
     - One ingress trunk per row, response buses jogged to the outer half of
       each row, M6 use at most 70% over any column.
     - top global route (next milestone), M6 use per column from its
       congestion report
   * - DR11
     - Credit ports placed by direction miss their port budgets (770 um from
       the ingress buffers).
     - high
     - Credits leave on the side of the flits they return.
     - floorplan check of pin sides in CI; port budgets in sign-off timing
   * - DR12
     - The top's planned registers exceed its cell budget and its west strip.
     - medium
     - Scheduled egress, ingress buffers sized from the round trip with 96-bit
       forward slots, a 25 um west strip, chain count from the flop count.
     - first synthesis of rdc_top against 16,000 cells, strip utilization from
       the floorplan script
   * - DR13
     - All macros have typical-only timing, and their hold needs about 8,000
       buffers in each slice.
     - medium
     - The 10% derate on all 14 macros of a slice, figures on them marked as
       estimates, hold buffers budgeted and cut by clocking the macros from
       the register tree.
     - sign-off derate check on every level; hold buffer count after clock
       tree synthesis in runs/ (next milestone)

Status of each cover is kept in the README's table of results and in
signoff/pending.

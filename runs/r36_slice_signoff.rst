Whole sign-off run of the slice's clean route
==============================================

The slice's route rebuilt on a new machine (b10s, r35) ended clean, and its
post-route repair failed (trial 8, one new marker). The final, views and sdc
stages then ran on the route without the repair (``make final-slice
views-slice sdc-slice SLICE_ECO=0 THREADS=8``, 841f814, 13 minutes), and a
whole sign-off run read it (``signoff run signoff/rdc_slice.toml -j 8
--record``, slice10, on 89fda2e, whose flow files equal 841f814's; 46
minutes). The final stage read setup -92.9 ps and hold +9.5 ps at SS and
-7.5 ps at FF on its own, temperature-scaled extraction.

Result
------

::

   FAIL  lvs          7 of 8 items passed, 471 s
         fail pending/*: nothing fails under the pending row rdc_slice:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 2256 s
         fail pending/*: nothing fails under the pending row rdc_slice:routing: remove the row
   OPEN  electrical   7 of 13 items passed, 1133 s
         fail slew/func/SS: 203 pins over; worst u_data_array.wb_key[177]$_DFF_P_/SI 0.5205 ns (at most 0.32)
         fail slew/func/TT: 179 pins over
         fail slew/func/FF: 263 pins over (and the same in shift)
   OPEN  slack        33 of 36 items passed, 1135 s
         fail setup/func/SS: -0.046029 ns, home_entry[38]$_DFF_P_/QN to u_engine.wb_data_held$_DFFE_PP_/D; 75 of 14340 endpoints miss
         fail hold/func/FF: -0.010785 ns, u_pending_buffer.entry_set[63]$_DFF_P_/QN to u_engine.write_pending_way[3]$_SDFFCE_PP1P_/SI; 19 endpoints miss
         fail hold/shift/FF: the same path
   PASS  drc          3 of 3 items passed, 2608 s
         note: the deck ran on 73 of the die's 361 windows; --seed draws others
         note: 23665 markers lie in 11 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL rdc_slice (not signed off): 24 passed; failed: routing, lvs; open: slack, electrical;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, structure, design, crossings, grid,
equiv (compared with scan_en = 0 only), placement, parasitics, corners,
exceptions, constrained, clocks, sdc, macros, coverage, bench, power, gatesim
(24 of 24), rtl, ir, mutants and goals. The slack figures equal slack_build8's
exactly, as the rebuilt route equals build8's. runs/signoff.csv holds the
run's main figures, written by ``--record``.

lvs and routing fail only on their pending rows, which listed the shorts and
markers of unfinished routes: on this route sign-off finds none, so both rows
are removed. With them gone the slice's open items are slack (setup -46.0 ps
at SS, hold -10.8 ps at FF) and electrical (203, 179 and 263 pins over max
slew at SS, TT and FF), which the post-route repair has to close without a
new router marker (r35). runs/r36_b10s_final.png is the final stage's
picture of this database.

Not done
--------

- The run has not been repeated with the two rows removed, so no run yet
  reads OPEN for the slice.
- The drc check judged 73 of 361 windows; no other seed was drawn.
- The top has not read the views of this route.

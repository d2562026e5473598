Mutants and the RTL as Yosys reads it
=====================================

The first mutant run (mutants_now) stopped before drawing any mutant:

::

   error run: with no mutant on, run test=workload of rdc_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL cycle 8332: rf_out: GetS line c0005aac29 ...
   while an earlier request of this node for the line is open

Nine of eleven runs failed on that reading while all passed in Verilator on
the source. The lowered netlist carried eight Verilator warnings of the form

::

   %Warning-SELRANGE: mutated.v:59849:29: Extracting 64 bits from only 32 bit number

one per slice, at the engine's write of a tag into the row array with a
dynamic part-select (``new_rows[ROW_TAG0 + way[1]][32 * way[0] +: 32]``). The
front end lowered it as a 64-bit select from a 32-bit mask, so tag writes were
lost. The synthesis flow reads the RTL with the same front end, so the netlist
would have carried the fault too. The edit now uses one constant part-select
per way, and the directory edit the same way.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench on the Yosys reading
     - All-module draw
     - Control draw
   * - mutants_now
     - 2 of 11 runs pass
     - -
     - -
   * - mutants_now2
     - 11 of 11
     - 25 of 30 (83.3%, fails 85%)
     - 15 of 20 (passes 70%)
   * - tb_mutants (bench extended)
     - 11 of 11
     - 27 of 30
     - 17 of 20

The bench was extended from the specification and the survivors' descriptions
(data sweep through every set and way, writeback sweep with all-ones and
all-zeros tags, forwards on socket-owned lines, a full home table with
directory evictions, handshake corners). Still surviving: victim choice with S
ways (slice 7), the forward queue's wait for a Recall, one register-port
handshake branch, and three home-table and directory-eviction mutants. The
first two may change timing only, which was not proved.

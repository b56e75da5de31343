========
bench-01
========

``signoff run signoff/vsdb.toml --only lock,design,bench,coverage,mutants`` on the RTL with the
four-line window and the drain run's slot-pair and close-order parts.

Bench
=====

Twelve runs, all ending in BENCH PASS, about 0.5 s of simulation together (the build takes about
20 s).

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - stores
     - lines drained
     - figure
   * - workload
     - 3,216
     - 340
     - 2,850
     -
   * - partial
     - 1,393
     - 320
     - 320
     -
   * - idle
     - 1,604
     - 0
     - 0
     -
   * - throughput
     - 2,176
     - 240
     - 2,040
     - aligned 8.00, unaligned 9.00 cycles per LMUL-8 store
   * - latency
     - 1,523
     - 60
     - 129
     - 12 cycles from commit to drain
   * - pagecross
     - 1,046
     - 46
     - 185
     -
   * - ecc
     - 1,556
     - 52
     - 225
     -
   * - resets
     - 5,898
     - 118
     - 430
     -
   * - bist
     - 11,560
     - 26
     - 104
     - each BIST run done 417 cycles after Update-DR
   * - drain
     - 8,088
     - 572
     - 1,554
     -
   * - registers
     - 2,669
     - 99
     - 422
     -
   * - mixed
     - 2,865
     - 202
     - 645
     -

Before the specification settled them, four runs failed on two behaviours the first
specification did not match: an unaligned store whose bytes end inside its last data line needs
no flush beat, and a store with vl = 0 reads no register, not even its mask. The specification,
the model and the bench now state both, and the RTL was not changed.

Coverage and mutants
====================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lines
     - 100% (850 of 850)
   * - branches
     - 99.5% (371 of 373; vsdb_ecc.sv lines 133 and 141 not reached)
   * - mutants, all modules
     - 30 of 30 caught
   * - mutants, control logic
     - 18 of 20 caught

The first mutant run left a survivor in the window's choice of the lowest free slot. The drain
run now fills all 64 slots with the drain stalled and frees them in pairs, so a wrong choice
overwrites a closed line, and that mutant is caught. A copy of the window in which merges did not
refresh the write order passed every run, so the drain run now also checks the order of idle and
fence closes.

Two survivors remain, each explained and listed as a known survivor:

- vsdb_align.sv:277, the residual register loading in every cycle. The residual copies the
  rotated line, which changes only with a new beat, and in the cycle after a new beat the enable
  is high anyway, so the extra loads write the value already held. The enable only saves power.
- vsdb_drain.sv:262, ``~rst_n`` inverted in drain_active. drain_active only enables the drain and
  pipeline clock gates. Out of reset the mutant keeps them open, which adds clock edges to flops
  at rest and shows only in idle power. In reset an empty drain has nothing to clear.

After the capture observation and the ICGx5 macro port gates (commit e614b5c), the mutant run
left a new survivor: the enable of u_data3's write gate stuck at 1, so the macro's write clock
rose in every cycle. The macro writes only with wen_in high, so no port showed it. The macro
models now report a clock edge with the port's enable low, and the run with random workload
masks (commit a9e4f3d) catches it: 30 of 30 and 18 of 20, with the two survivors above.

====
BIST
====

The March C- BIST of the 13 macros is run on gate-level netlists, started and read through the
TAP, by checks/bist.py (``make check-bist`` on the synthesized netlist, ``make check-bist-final``
on the final one as it stands). The script simulates the netlist in Verilator with the harness
checks/bist_tb.sv, with the standard cells modelled from their TT Liberty functions and the macros
and clock gates from rtl/models, as in the other gate-level checks. Each netlist is run twice from
one build, once as built and once with a stuck read data bit.

Sequence
========

The harness follows the sequence of the interface document, section BIST. The core, AXI and TAP
resets are held for 16 core cycles (jtag_trst_n until the next falling edge of jtag_tck), test_mode
is raised 20 cycles before the first TAP access and scan_en stays low. No store is committed and
every other input is held at 0. Then, with jtag_tck at 20 ns:

#. MBIST_STATUS is read once and must be 0000.
#. A 1 is scanned into MBIST_CTRL, which raises the start level at Update-DR.
#. MBIST_STATUS is scanned until a capture shows done, then once more. The last capture gives
   the result.

From the start request on, the harness counts the cycles in which each macro's ren_in and wen_in
are high. A run passes when the last MBIST_STATUS is 0002 (done, no fail flag), done was read in
a poll, and every macro was read and written once per address in each of the five read and five
write elements of March C-, that is 320 reads and 320 writes of each 64x64 macro and 160 of each
32x46 macro.

The faulty run forces bit 17 of rdata_out of u_line_store.u_data3.u_macro (line data lane 3,
macro 6) to 0 from the harness when the plusarg ``+fault`` is given. It must end with MBIST_STATUS
0102, done with the fail flag of macro 6 alone. The RTL, the macro models and the netlist are not
changed.

Results
=======

Netlists run, in the build folders of this record (not committed):

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - netlist
     - source
     - start request
   * - synthesized
     - 1_2_yosys.v of commit e614b5c (capture observation, reset start level)
     - level, as in the interface document
   * - clock tree
     - 4_cts.odb of the run after route-01 (RTL of commit e614b5c), written out as Verilog,
       with scan chains, clock tree and hold buffers
     - level
   * - route-01
     - 6_final.v of route-01 (commit 6230490)
     - toggle, the earlier design, which the same sequence starts

Every netlist gave the same figures::

    good: MBIST_STATUS 0000 before the start, 0001 0002 in 2 polls, 0002 at the last read; done 1, no fail flag
    good: macros accessed from 25 to 412 cycles after Update-DR, 388 cycles; reads 160 160 160 320 320 320 320 320 320 320 320 320 320, writes 160 160 160 320 320 320 320 320 320 320 320 320 320 (macros 0 to 12)
    faulty: MBIST_STATUS 0000 before the start, 0101 0102 in 2 polls, 0102 at the last read; done 1, FAIL u_line_store.u_data3.u_macro
    BIST PASS

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - netlist
     - as built
     - stuck bit
     - accesses after Update-DR (cycles)
     - run time (build and two runs)
   * - synthesized
     - 0002, pass
     - 0102, FAIL of macro 6
     - 25 to 412
     - 45 s
   * - clock tree
     - 0002, pass
     - 0102, FAIL of macro 6
     - 25 to 412
     - 81 s
   * - route-01
     - 0002, pass
     - 0102, FAIL of macro 6
     - 25 to 412
     - 75 s
   * - route-02 routed, before the ECO
     - 0002, pass
     - 0102, FAIL of macro 6
     - 25 to 412
     - in make -k -j 3 final-checks

The last row comes from base/6_final.v of run route-02 (``make -k final-checks
VSDB_FINAL=.../base VSDB_FINAL_STAGE=``), the routed database before the hold ECO, whose routing
round did not finish (runs/route-02.rst); signoff's gate-level bench passed on the same
netlist. The ECO's database, once built, is checked by ``make final-bist``.

The macros are accessed in 388 consecutive cycles. Against the 391 cycles of a run in the
specification (section BIST), the first element only writes and the last only reads, so each
leaves one of its 65 cycles without an access, and the run ends one cycle after its last step.
The first access comes 25 core cycles after the TAP enters Update-DR, because the start level
is loaded on the rising edge of jtag_tck that leaves Update-DR, 20 core cycles later, and then
crosses the synchronizer. At 50 MHz one 16-bit scan of MBIST_STATUS takes about 440 core cycles,
so the first poll sees the run still going (0001) and the second sees it done.

Failing inputs
==============

The check was run once on each of two netlist copies that must fail, made from the synthesized
netlist under the build folder:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - D input of the flop u_mbist.fail[6] tied to 0, so the flag of macro 6 cannot set
     - faulty run reads 0002 at the end, expected 0102, BIST FAIL
   * - bit 5 of rdata_out of u_line_store.u_par.u_macro left unconnected
     - good run reads 4002 (fail flag of macro 12), faulty run 4102, BIST FAIL

A netlist without the 13 macros of the fail flags, or one whose simulation prints an error,
stops the check before any result.

Not covered
===========

The fault is one stuck-at-0 read bit of one line macro. Faults of the other macros, of the
addresses and coupling faults are not injected. The simulation has zero delay, so it shows the
sequence, the connections and the fail logic, and BIST timing at 1.0 GHz is left to the timing
sign-off in the bist mode. The AXI STATUS copy of the flags is not read here. The bench run
bist reads it on the RTL, and signoff's gatesim runs that bench run on the netlists.

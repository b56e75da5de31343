=====
Power
=====

Standard-cell power at the TT corner at idle, partial and full load, from the final netlist of
release 1.0 (commit 9d945e0, the database after the hold ECO) with its SPEF and the activity of
the bench runs idle, partial and workload on that netlist. The figures come from checks/power.py
with ``--split`` (``make final-power``, part of ``make signoff``), which adds the split into
clock tree, registers and logic, the power of the return-bus flops and the power of each macro.
The method is described in the checks document, section Power.

Windows
=======

.. list-table::
   :header-rows: 1
   :widths: 10 12 22 56

   * - load
     - bench run
     - window (ns)
     - workload seen in the window
   * - idle
     - idle
     - 124 to 1604, 1,480 cycles
     - no store offered, no line drained, return bus valid in 25.6% of cycles, jtag_tck stopped
   * - partial
     - partial
     - 112 to 1376, 1,265 cycles
     - 316 aligned LMUL-1 stores, exactly 4 cycles apart, return bus valid in 26.2% of cycles
   * - full
     - workload
     - 114 to 2854, 2,741 cycles
     - 323 unaligned masked LMUL-8 stores at full vl with random data and masks, a store offered
       in every cycle, drn_ready and the return-bus valid high in every cycle

Every connected standard-cell pin (208,151) took its activity from the simulation, and every net
that a standard cell drives had parasitics from the SPEF, except the 1,075 outputs of tie cells
and dummy loads.

Results
=======

Release 1.0, final netlist and SPEF, TT::

    load      cells (mW)  share of full load  limit      macros (mW, estimate)  total (mW, estimate)
    idle           2.589                6.5%  15%                        1.676                 4.265
    partial       11.621               29.3%  40%                       15.245                26.866
    full          39.622              100.0%  reference                 51.913                91.535
    POWER PASS

Idle is 6.5% and partial load 29.3% of full load, within the specification's 15% and 40%.

.. list-table:: Standard-cell power by group (mW), release 1.0
   :header-rows: 1

   * - load
     - clock tree
     - registers
     - logic
     - cells
     - clock tree share
     - return-bus flops
     - return-bus flops share
   * - idle
     - 0.811
     - 0.945
     - 0.833
     - 2.589
     - 31.3%
     - 0.777
     - 30.0%
   * - partial
     - 3.631
     - 4.152
     - 3.837
     - 11.621
     - 31.2%
     - 0.795
     - 6.8%
   * - full
     - 9.284
     - 14.932
     - 15.405
     - 39.622
     - 23.4%
     - 2.882
     - 7.3%

The groups are those of report_power. The clock tree holds the clock buffers, inverters and clock
gates, and the internal power of a flop's clock pin counts with the registers. The return-bus
flops are the 1,202 flops of u_return_bus (two stages of 600 data bits and a valid), and they are
part of the registers. In idle the clock tree takes 31.3% and the return-bus flops 30.0% of the
standard-cell power, since the return bus still carries valid beats in 25.6% of the idle cycles.

Macros
======

The macros are left out of the ratios. They are shown at the specification's stated power and at
the power of their Liberty views under the simulated activity. The Liberty figures rest on the
typical-only views and are estimates.

.. list-table:: Macro power (mW), release 1.0
   :header-rows: 1

   * - macro
     - cell
     - stated
     - Liberty, idle
     - Liberty, partial
     - Liberty, full
   * - u_commit_queue.g_macro[0].u_sram.u_macro
     - 32x46
     - 1.5
     - 0.129
     - 0.129
     - 0.752
   * - u_commit_queue.g_macro[1].u_sram.u_macro
     - 32x46
     - 1.5
     - 0.129
     - 0.129
     - 0.752
   * - u_commit_queue.g_macro[2].u_sram.u_macro
     - 32x46
     - 1.5
     - 0.129
     - 0.129
     - 0.752
   * - u_line_store.u_be.u_macro
     - 64x64
     - 2.5
     - 0.129
     - 1.486
     - 5.413
   * - u_line_store.u_data0.u_macro
     - 64x64
     - 2.5
     - 0.129
     - 1.486
     - 4.848
   * - u_line_store.u_data1.u_macro
     - 64x64
     - 2.5
     - 0.129
     - 1.486
     - 4.846
   * - u_line_store.u_data2.u_macro
     - 64x64
     - 2.5
     - 0.129
     - 1.486
     - 4.849
   * - u_line_store.u_data3.u_macro
     - 64x64
     - 2.5
     - 0.129
     - 1.486
     - 4.872
   * - u_line_store.u_data4.u_macro
     - 64x64
     - 2.5
     - 0.129
     - 1.486
     - 4.855
   * - u_line_store.u_data5.u_macro
     - 64x64
     - 2.5
     - 0.129
     - 1.486
     - 4.851
   * - u_line_store.u_data6.u_macro
     - 64x64
     - 2.5
     - 0.129
     - 1.486
     - 4.844
   * - u_line_store.u_data7.u_macro
     - 64x64
     - 2.5
     - 0.129
     - 1.486
     - 4.865
   * - u_line_store.u_par.u_macro
     - 64x64
     - 2.5
     - 0.129
     - 1.486
     - 5.413
   * - all 13
     -
     - 29.5
     - 1.676
     - 15.245
     - 51.913

In idle every macro shows its leakage alone (0.129 mW), and so do the queue macros at partial
load, because stores that find the queue empty bypass it. signoff's ir analysis uses the sum of
both figures: it adds the stated power to each macro's Liberty power. In release 1.0's signoff
run that gave 80.2 mW of macros (50.7 mW Liberty over the whole workload run and 29.5 mW stated)
and 118.7 mW in all with 38.5 mW of standard cells, so the IR figures carry about 51 mW more
macro power than the stated figures alone.

Workload masks
==============

The workload run used to take half of its masks from registers 112 to 127, which hold fixed
patterns including all zeros, so about one store in 32 wrote no line. The generator now takes
each store's mask from a random data register outside the store's own eight registers
(``rng.sample`` of nine of the 112 data registers), so every mask bit is random and an all-zero
mask over the active elements has a chance of about 2^-64 or less. Only the files of the workload
case changed. The figures of the workload run on the RTL (signoff's bench, ``--only
lock,design,bench,coverage``, lines 100%, 876 of 876) and of the power run on the route-01
netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - fixed-pattern masks
     - random masks
   * - cycles, stores and lines drained in the run
     - 3,216, 340, 2,809
     - 3,216, 340, 2,982
   * - commit spacing after the first quarter of the stores
     - 9.00 cycles
     - 9.00 cycles
   * - VRF reads a cycle in the full-load window
     - 1.000
     - 1.000
   * - lines drained a cycle in the full-load window
     - 0.916
     - 0.975
   * - full-load standard-cell power
     - 36.652 mW
     - 38.111 mW
   * - idle and partial load, share of full load
     - 7.2% and 30.9%
     - 7.0% and 29.7%
   * - macro power at full load (Liberty)
     - 49.432 mW
     - 51.913 mW

The stores still take 9 cycles each, one VRF read a cycle. The lines drained a cycle stay below 1
because 34 of the 3,060 line writes have no enabled byte (mostly first and flush lines, which hold
few elements) and 44 of the other 3,026 merge into an open line of the store before, since all
stores fall in one page. sram_enables.py on the route-01 netlist counts the same 3,026 line
writes and 2,982 drained lines and passes the workload and idle runs.

Earlier figures
===============

The same check on earlier netlists, with the windows above:

.. list-table::
   :header-rows: 1

   * - netlist
     - idle
     - partial
     - full
     - clock tree, return-bus flops in idle
   * - route-01 routed (commit 6230490, before the capture observation and the new BIST start)
     - 2.649 mW, 7.0%
     - 11.326 mW, 29.7%
     - 38.111 mW
     - 34.4%, 28.7%
   * - route-02 routed, before its ECO (POWER FAIL, since 19 buffers drove nets without
       parasitics; estimate)
     - 2.589 mW, 6.5%
     - 11.619 mW, 29.3%
     - 39.597 mW
     - 31.3%, 30.0%
   * - route-05 final, after the hold ECO
     - 2.589 mW, 6.5%
     - 11.621 mW, 29.3%
     - 39.622 mW
     - 31.3%, 30.0%

Release 1.0 repeats route-05's figures to the last digit: the line-end patch of the ECO's routing
round (runs/eco-03.rst) adds at most 12 nm of wire to 15 nets. A development run on a clock-tree
database (4_cts.odb, RTL of commit e614b5c), with parasitics estimated from placement instead of
SPEF, had given idle 6.3% and partial load 29.1% of 37.473 mW. The script fails such a run by
design, so it only showed early that the RTL changes since route-01 bring neither ratio near its
limit.

Failing inputs
==============

``--split`` on a copy of the route-01 netlist in which one flop of u_return_bus was renamed stops
before the simulation::

    1201 return-bus flops in .../bad/return_renamed.v, expected 1202
    POWER FAIL

The split also fails when report_power counts another number of return-bus flops than the
netlist holds, when its groups do not add up to the standard-cell power, or when a load reports
other macro instances. The failing inputs of the checks document, section Failing inputs, still
apply to the rest of the script.

Not covered
===========

The activity comes from a simulation without cell delays, so glitch power is left out. Only the
typical corner is reported.

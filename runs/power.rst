=====
Power
=====

Standard-cell power at the TT corner at idle, partial and full load, from a routed netlist with
its SPEF and the activity of the bench runs idle, partial and workload on that netlist. The
figures come from checks/power.py with ``--split`` (``make check-power-split``), which adds the
split into clock tree, registers and logic, the power of the return-bus flops and the power of
each macro to the figures of ``make check-power``. The method is described in the checks
document, section Power.

The current RTL had not been routed when these figures were taken. They are from the netlist and
SPEF of run route-01 (commit 6230490, before the capture
observation and the new BIST start), simulated with the test cases as they are now, in which the
workload takes its masks from random data registers. The figures of the final database of run
route-05 are in the last section but one.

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
     - 323 unaligned masked LMUL-8 stores at full vl, a store offered in every cycle, drn_ready
       and the return-bus valid high in every cycle

Every connected standard-cell pin (199,845) took its activity from the simulation, and every net
that a standard cell drives had parasitics from the SPEF, except the 923 outputs of tie cells and
dummy loads.

Results
=======

Netlist and SPEF of route-01, TT::

    load      cells (mW)  share of full load  limit      macros (mW, estimate)  total (mW, estimate)
    idle           2.649                7.0%  15%                        1.676                 4.325
    partial       11.326               29.7%  40%                       15.245                26.571
    full          38.111              100.0%  reference                 51.913                90.024
    POWER PASS

Idle is 7.0% and partial load 29.7% of full load, within the specification's 15% and 40%.

.. list-table:: Standard-cell power by group (mW)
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
     - 0.911
     - 0.928
     - 0.810
     - 2.649
     - 34.4%
     - 0.760
     - 28.7%
   * - partial
     - 3.750
     - 4.146
     - 3.430
     - 11.326
     - 33.1%
     - 0.777
     - 6.9%
   * - full
     - 9.299
     - 14.903
     - 13.909
     - 38.111
     - 24.4%
     - 2.817
     - 7.4%

The groups are those of report_power. The clock tree holds the clock buffers, inverters and clock
gates, and the internal power of a flop's clock pin counts with the registers. The return-bus
flops are the 1,202 flops of u_return_bus (two stages of 600 data bits and a valid), and they are
part of the registers. In idle the clock tree and the return-bus flops together take 63% of
standard-cell power, and the return-bus flops alone 82% of the register power.

Macros
======

The macros are left out of the ratios. They are shown at the specification's stated power and at
the power of their Liberty views under the simulated activity. The Liberty figures rest on the
typical-only views and are estimates.

.. list-table:: Macro power (mW)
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
both figures: it adds the stated power to each macro's Liberty power. In the whole signoff run of
route-01 that gave 77.6 mW of macros (48.1 mW Liberty over the whole workload run and 29.5 mW
stated) and 113.4 mW in all with 35.7 mW of standard cells (runs/signoff.csv), so the IR figures
carry about 48 mW more macro power than the stated figures alone.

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

Current RTL before routing
==========================

A development run on the clock-tree database of the run after route-01 (4_cts.odb, RTL of commit
e614b5c, 65,059 instances), with parasitics estimated from placement instead of SPEF, gave idle
6.3% and partial load 29.1% of 37.473 mW, with the clock tree at 29.6% and the return-bus flops at
31.9% of idle. The script fails such a run by design. The figures only indicate that the RTL
changes since route-01 bring neither ratio near its limit.

Final netlist
=============

The ECO did not finish, so the figures come from route-02's routed database before the ECO:
``make -k final-checks VSDB_FINAL=.../base VSDB_FINAL_STAGE=`` ran checks/power.py --split on
base/6_final.v and base/6_final.spef (TT, the bench's random-mask workload). The script ended
with POWER FAIL, as it must, since 19 buffers drive nets with no loads and so no parasitics
(runs/route-02.rst); their power is left out of these figures, and the ECO removes them. The
figures are therefore estimates until the check passes on the ECO's database. Macros at their
Liberty power are estimates (typical-only views); the stated power is 2.5 mW a 64x64 and 1.5 mW
a 32x46, 29.5 mW for the 13 at every load.

.. list-table::
   :header-rows: 1

   * - load
     - cells (mW)
     - share of full load
     - clock tree (mW)
     - registers (mW)
     - logic (mW)
     - return-bus flops (mW)
     - macros, Liberty (mW)
   * - idle (1,480 cycles)
     - 2.589
     - 6.5% (limit 15%)
     - 0.811 (31.3%)
     - 0.945
     - 0.832
     - 0.777 (30.0%)
     - 1.676
   * - partial (1,265 cycles)
     - 11.619
     - 29.3% (limit 40%)
     - 3.629
     - 4.152
     - 3.837
     - 0.794
     - 15.245
   * - full (2,741 cycles)
     - 39.597
     -
     - 9.259
     - 14.933
     - 15.405
     - 2.881
     - 51.913

In idle the clock tree takes 31.3% of the cell power and the return-bus flops 30.0%: the return
bus still carries 25.6% valid cycles in the idle window. signoff's power check on the same
database read 118.7 mW in all with the stated SRAM power added per instance (its IR figure's
power).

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

Final database of route-05
==========================

The same check on the final database of run route-05 (after its hold ECO, RTL of commit e614b5c,
``make final-power``), whose netlist has the capture observation and the TAP's BIST start with
reset. The windows are those above (idle 1,480 cycles, partial 1,265, full 2,741), and no cell
output was left without parasitics::

    load      cells (mW)  share of full load  limit      macros (mW, estimate)  total (mW, estimate)
    idle           2.589                6.5%  15%                        1.676                 4.265
    partial       11.621               29.3%  40%                       15.245                26.866
    full          39.622              100.0%  reference                 51.913                91.535

    load       clock tree    registers        logic        cells   clock tree   return-bus   return-bus      macros,      macros,
                     (mW)         (mW)         (mW)         (mW)        share   flops (mW)  flops share Liberty (mW)  stated (mW)
    idle            0.811        0.945        0.833        2.589        31.3%        0.777        30.0%        1.676       29.500
    partial         3.631        4.152        3.837       11.621        31.2%        0.795         6.8%       15.245       29.500
    full            9.284       14.932       15.405       39.622        23.4%        2.882         7.3%       51.913       29.500
    POWER PASS

In idle the clock tree takes 31.3% and the return-bus flops 30.0% of the standard-cell power.
signoff's ir used 118.7 mW on the same database: the workload's cell power with each macro's
Liberty power plus the stated SRAM power (2.5 mW per 64x64, 1.5 mW per 32x46).

Not covered
===========

The activity comes from a simulation without cell delays, so glitch power is left out. Only the
typical corner is reported. The detailed tables above are from route-01's netlist; only the
figures of the last section come from the final database.

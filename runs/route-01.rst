========
route-01
========

Detailed routing of the global-route database of run grt-01 (commit 6230490), with the flow's
stock router settings on eight threads, then fill, extraction and GDS: ``make finish`` after
``make grt``. Global routing had no
overflow and used 34.8% of the M2 to M7 tracks (runs/cts-03.rst).

Router iterations
=================

The router's own lines, one an iteration::

    [INFO DRT-0199]   Number of violations = 29881.     iteration 0, 33 min
    [INFO DRT-0199]   Number of violations = 5259.      iteration 1, 47 min
    [INFO DRT-0199]   Number of violations = 4008.      iteration 2, 41 min
    [INFO DRT-0199]   Number of violations = 497.       iteration 3, 33 min
    [INFO DRT-0199]   Number of violations = 120.       iteration 4, 21 min
    [INFO DRT-0199]   Number of violations = 59.        iteration 5, 16 min
    [INFO DRT-0199]   Number of violations = 42.        iteration 6 (guides tiles), 27 min
    [INFO DRT-0199]   Number of violations = 2.         iteration 7 (guides tiles), 18 min
    [INFO DRT-0199]   Number of violations = 2.         iteration 8 (guides tiles), 11 min
    [INFO DRT-0199]   Number of violations = 0.         iteration 9 (stubborn tiles), 20 min
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 23:32:20, elapsed time = 04:27:00, memory = 22498.23 (MB), peak = 25690.35 (MB)

The routed block has 546,445 um of signal wire and 677,617 vias.

Pin access took 3 minutes and the router held 21 to 25 GB. After iteration 2 the violations lay
on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    138      0     56      0      8      0      7
    EOL                  0    200      0     59      0     69      0      6      0      0      0
    Metal Spacing      101    101      0    713      0    131      0     44      0      9      0
    Recheck              8    266      0    213      0     29      0      0      0      0      0
    Short                0    158     10    101      1     50      2      7      0      1      0
    eolKeepOut           0    939      0    216      0    332      0     33      0      0      0

From iteration 4 on the router used one or two threads for most of each iteration.

Whole signoff run
=================

``signoff run signoff/vsdb.toml -j 8 --record`` on the routed database, the first whole run. Its
checks, in the tool's words where they failed::

    PASS  lock, size, design, bench, coverage, mutants
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    OPEN  slack        42 of 51 items passed
            fail hold/func/SS: -0.059552 ns (at least 0), scan_in[0] to u_regs.held_address[8]$_DFFE_PP_/SI; 22 of 28054 endpoints miss
            fail hold/func/FF: -0.027566 ns (at least 0), scan_in[0] to u_regs.held_address[8]$_DFFE_PP_/SI; 34 of 28054 endpoints miss
            fail hold/shift/SS: -0.35783 ns (at least 0), u_tap.start_toggle$_DFFE_PP_/QN to u_start_sync.first_stage$_DFF_P_/D; 23 of 25171 endpoints miss
    OPEN  electrical   10 of 19 items passed
            fail slew/func/SS: 53 pins over; worst u_line_store.u_data6.u_read_gate.u_icg/GCLK 0.436 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed
            fail drop/VSS: 2.8987 % (at most 2.4), 20.3 mV at u_line_store.u_data3.u_macro (135.164, 15.024)
            fail drop/VDD: 2.5707 % (at most 2.4), 18 mV at u_line_store.u_data0.u_macro (83.084, 15.024)

    OPEN  clocks       30 of 33 items passed
            fail slew/func/TT: 68.397 ps (at most 60), u_drain.fifo[1][1358]$_DFFE_PP_/CLK; 10 of 13168 pins over
    SIGNOFF FAIL vsdb (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings,
      placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc,
      constrained, exceptions, record; open: ir, slack, clocks, electrical; not applicable: frozen,
      rebuilt, levels, faults

Every check listed as failed (gatesim to record) found nothing in the design and failed only on
its own row of signoff/pending, written before any routed database existed; those rows are now
removed, so the open items are ir, slack, clocks and electrical. The run took 30 minutes on eight
jobs, most of it in the three timing audits (sdc, constrained, exceptions). Its figures are in
runs/signoff.csv (power_mw 113.37 at TT with the macros' stated power, setup_slack_ns +0.0016,
hold_slack_ns -0.358). Setup is met in
every mode and corner, with +1.6 ps at SS in func and bist. gatesim passes every bench run on the
synthesized and the final netlist, the BIST run through the TAP included. The router's checker
finds no marker. The DRC deck ran on 45 of the die's 224 windows and found nothing in a judged
rule; 50,681 markers lie in 16 rules that stock blocks break too, which are not judged. LVS traced the GDS's metal and vias to the cells'
pins, since the kit has no LVS deck.

Own checks on the final database (``make final-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - pass
   * - scan shift, 16 chains of 822 to 823 flops
     - pass
   * - flops behind a clock gate
     - 13,021 of 13,166 (98.90%), pass
   * - SLVT cells
     - 443 of 57,852 (0.77%), pass
   * - clock skew
     - fail: the read clock of u_line_store.u_data0 15.5 ps after the register mean at SS; core_clk
       registers 499.7 to 587.4 ps (87.7 ps) at SS, 294.9 to 352.0 ps at FF
   * - power (TT, extracted)
     - pass: idle 2.649 mW (7.2%), partial 11.326 mW (30.9%), full 36.652 mW of standard-cell power
   * - SRAM enables
     - pass in all 12 bench runs on the final netlist

Two own checks failed on this database before they were corrected: netlist_counts.py stopped on
the clock tree's dummy loads (clkload*), whose Y output is open, and power.py counted the tie cells
and dummy loads, whose output nets have no wires, as nets without parasitics. Both now pass over
those cells, with the reason in the code. The macro power in the table (49.4 mW at full load)
and the IR figures rest on the typical-only macro views and are estimates.

Causes
======

- Hold: the AXI registers are clocked about 74 ps after the core registers' mean, and the
  stage sessions, which load both corners, leave their hold out because the AXI clock's latency
  mixes the corners there. In shift mode jtag_tck and core_clk run in phase at 10 ns, so the
  synchronizer inputs between them are timed as ordinary paths with 390 ps of skew between the
  trees; the functional D input of a scan flop is not used in shift, so those paths need an
  exception in constraints/shift.sdc with a written reason, not buffers.
- Slew: each macro clock pin hangs on an ICGx1 in the macro wrapper, which the repair does not
  resize on a clock net.
- IR: full-load cell power is 36.7 mW, against the 15 mW from which the M5 to M9 straps were
  sized; the drop is worst at the south row of line macros.

Next step
=========

The stage took four and a half hours on eight threads, against about 1.5 hours for a comparable
flat block, which points at pin access in the densest rows (M2 end-of-line keep-out and M3 spacing
were most of the markers after iteration 2). The next run should judge settings at global route
and in the first router iteration: lower the placement density of the drain and align areas (the
blue and purple regions of the placement picture) and give the router an end iteration near 10,
leaving any last markers to an ECO on the routed database. The hold misses go to the hold ECO
(make eco), the macro gate slew to an ICG size in the wrapper or an ECO swap, and IR to wider M8
and M9 straps or more source points per bump.

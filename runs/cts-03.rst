======
cts-03
======

The clock-tree and global-route stages after the RTL changes that cts-02 called for, in three
runs (a to c). Figures come from the stages' own sessions unless a single-corner session
(``make stage_timing``) is named. In the stages' sessions both corners are loaded, and there
axi_clk takes the slow latency up to its gate at the fast corner as well, so AXI hold is left out
of their repair and judged one corner at a time.

Run a: the reset and commit input registered (commit 76afcc4)
=============================================================

core_rst_n now reaches the core through one register on the free clock, and the commit input
register moved to the free clock. The three setup misses of cts-02 on clock-gate enables fed from
ports went away. Two problems remained::

    cts trimmed: max slow wns -42.2 tns -85.8 failing 3 worst _81382_/ENA
    cts trimmed: min slow wns -85.3 tns -75309.5 failing 2891 worst u_drain.skid[1][210]$_DFFE_PP_/SI
    [INFO RSZ-0046] Found 10538 endpoints with hold violations.
        final |       0 |    7221 |            0 |    +6.4% | -35.331 | -521.154 | u_drain.skid[1][210]$_DFFE_PP_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Most hold endpoints were scan hops from QN to SI between neighbouring flops under different clock
gates, up to 85 ps apart in clock arrival. The hold cap added in this run stopped the stage with
RSZ-0060. In a single-corner session the pipeline gate also missed setup by 45 ps from the AXI
clear pulses in its enable (u_regs.clear_uncorr to u_pipe_gate.u_icg/ENA).

Fixes:

- flow/scan_stitch.tcl stitches the flops of a clock gate by gate, west to east by the gates'
  mean x, so that only the hops between gates cross subtrees.
- The ECC counters, first-error capture and pending interrupt moved to the free clock
  (commit 6230490), so the AXI clears reach only their own register-group gates.
- A repair that reaches the cap keeps its buffers and the stage goes on; a setup pass follows
  hold repair.

Run b: gate-ordered chains
==========================

With the chains of run a's RTL stitched gate by gate, the same tree had 2,330 hold endpoints
instead of 10,538, and repair closed them with 2,912 buffers (+2.6% area) instead of stopping at
7,221. A global route on that database showed no overflow.

Run c: both fixes (commit 6230490)
==================================

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route
   * - setup, stage session, SS
     - +1.7 ps
     - +7.7 ps
   * - setup, single-corner SS
     - -13.3 ps, 3 endpoints
     - -6.7 ps, 2 endpoints (drn_ready to a gate enable, cmt_valid to cmt_ready)
   * - hold, single-corner SS
     - -54.9 ps, 34 endpoints
     - -46.7 ps, 22 endpoints, all on axi_clk
   * - hold, single-corner FF
     - -53.3 ps, 174 endpoints
     - -30.6 ps, 35 endpoints, all on axi_clk
   * - hold buffers added
     - 3,073
     - 184
   * - global-route overflow
     -
     - 0 (34.8% of M2 to M7 used, 647 mm of wire)

Single-corner clock arrival on the clock-tree database of run c (checks/clock_skew.tcl, placement
parasitics):

.. list-table::
   :header-rows: 1

   * - clock
     - SS min, mean, max (ps)
     - FF min, mean, max (ps)
   * - core_clk, 13,021 registers
     - 521.1, 567.6, 598.9
     - 305.8, 333.6, 355.2
   * - core_clk, 26 macro clock pins
     - 486.9, 534.7, 584.1
     - 267.8, 295.9, 326.0
   * - axi_clk, 56 registers
     - 641.4, 645.0, 646.4
     - 380.7, 383.9, 385.4
   * - jtag_tck, 91 registers
     - 161.8, 166.0, 173.3
     - 95.0, 97.2, 100.9

The check fails on one pin: the read clock of u_line_store.u_data0 arrives 16.5 ps after the
register mean at SS, against a limit of 0.

The AXI registers are clocked about 78 ps after the core registers' mean at SS, so paths from core
flops into them (the ECC status read into axi_rdata, irq_pending into irq) and from scan_in[0]
miss hold. Those misses and the two small setup misses on port paths are left to the hold ECO on
the routed database (flow/eco.tcl), which loads one corner a session.

========
route-07
========

The first whole run with the tree rule off the gated trees' roots (commit 2b96062): detailed
routing on 15 threads, the hold ECO, the whole signoff run and the own checks. Synthesis, the
floorplan, placement and the clock tree were release 1.0's, whose inputs the commit does not
change, so the run started at global route. signoff passed, but the own clock-skew check failed
by 3.9 ps, which led to the ECO's skew round (commit 89976b1). The build folder of this run was
lost with its machine before the second ECO try ended, so its last figures were not recorded;
release 1.1 is the whole run of the flow with the skew round (runs/release-1.1.rst).

Detailed routing
================

flow/drt_pre.tcl takes the non-default rule off the root net of every tree below a
register-group gate (115 nets) before the router starts, and the router gets 15 threads. Global
route gave release 1.0's figures again (+21.1 ps setup and +25.5 ps hold at SS after the ECO's
rounds, estimate), and detailed routing repeated the third trial of route-06 pass for pass:

.. list-table::
   :header-rows: 1

   * - detailed routing
     - release 1.0 (14 threads, rule on every root)
     - route-07 (15 threads, rule off 115 gated roots)
   * - pass 0
     - 24,401 markers, 19 min 50 s
     - 19,488 markers, 8 min 8 s
   * - pass 1
     - 3,512 markers, 31 min 46 s
     - 2,539 markers, 13 min 5 s
   * - pass 2
     - 2,593 markers, 27 min 7 s
     - 1,866 markers, 10 min 21 s
   * - pass 3
     - 157 markers, 21 min 8 s
     - 24 markers, 5 min 55 s
   * - guide-tile passes
     - 43, 11 and 5 markers, 34 min 52 s
     - 4, 3 and 3 markers, under a minute
   * - stage wall time
     - 2 h 25 min
     - 43 min 15 s (router 40 min 7 s), 22.3 GB at the most
   * - wire and vias
     - 582,428 um, 685,873
     - 581,034 um, 673,618

Whole signoff run
=================

After the ECO (its FF and SS rounds and routing round, as in release 1.0), ``signoff run
signoff/vsdb.toml -j 8`` gave SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels
and faults not applicable):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - route-07
   * - setup at SS, func and bist
     - +12.4 ps
     - +7.6 ps
   * - setup at SS, shift
     - +737.3 ps
     - +737.2 ps
   * - hold at FF, func, shift, bist
     - +4.4, +6.1, +5.2 ps
     - +5.0, +5.2, +5.2 ps
   * - hold at SS
     - +18.1 ps
     - +15.3 ps
   * - slew, worst at SS
     - 0.318 ns, none over
     - 0.3185 ns, none over
   * - clock-pin slew at TT
     - 43.2 ps
     - 42.6 ps
   * - port skew, core_clk
     - 39.4 ps
     - 40.4 ps (limit 50)
   * - IR drop at 118.7 mW, VDD and VSS
     - 1.69%, 2.27%
     - 1.69%, 2.27%
   * - routing, DRC, LVS
     - clean
     - 0 violations, 0 opens of 62,322 nets, 0 shorts; DRC and LVS pass
   * - wire after the ECO
     - 582,340 um
     - 580,860 um

The own checks passed on the final database (four-state, scan shift, counts, power, SRAM
enables, capture, BIST, observation loads) except the clock skew::

    CLOCK-SKEW FAIL: SS core_clk register skew 103.9 ps > 100 ps
      earliest u_ecc.capture_data[206] 414.1 ps, latest u_drain.fifo[0][472] 518.0 ps

The hand-off views were not built, because the run was stopped to fix the skew.

The late entry
==============

The latest registers were the 56 flops of drain FIFO entry 0, below the ICGx1 of that entry. The
root net below its gate (clknet_0__44266_, one buffer driving 8 leaf buffers over 45 x 34 um) now
had the default rule. Its coupling capacitance rose from 6.3 to 15.7 fF (21.6 to 28.7 fF in
all), and its last load arrived 48.2 ps after the buffer's output at SS, where release 1.0 had
40 ps. The next worst gated root took 32.6 ps. A larger root buffer (BUFx16f or BUFx24) made the
entry later in a trial timing, because it loads the ICGx1 more.

The ECO therefore gained a skew round ahead of its FF and SS rounds (flow/eco_skew.tcl): a root
net that carries a register more than 95 ps after the earliest is split, and the later half of
its loads moves to a second buffer beside the first, on the same gate. The routing round then
routes the new nets with the rest held.

.. list-table::
   :header-rows: 1

   * - try
     - roots split
     - result at SS
   * - every late root
     - clknet_0__44266_ and clknet_0__44199_ (1.1 ps of wire)
     - entry 0 fell from 518.0 to 472 ps, but u_window.entry_tag[2] rose from 507.9 to 521.5 ps,
       so the skew was 107.4 ps
   * - roots with at least 20 ps of wire
     - clknet_0__44266_ only
     - FF round from +2.4 to +27.8 ps of hold slack at FF; the run ended with its machine before
       signoff's results and the own checks were recorded

On a root with little wire, the second buffer only adds load to the ICGx1 and makes the whole
tree later, hence the 20 ps rule. What the second try gives is measured in release 1.1.

===========
release-1.1
===========

Release 1.1 rebuilds the block with the flow of commit 48dd918: the tree rule off the gated
trees' roots in detailed routing, 15 routing threads and the ECO's skew round
(runs/route-07.rst). ``make signoff`` was started on a checkout of that commit with no local
change and an empty build folder (a link to a folder of its own under /var/cache), on a machine
that had just been replaced. Later commits change only runs/, the README and the documents, so
they rebuild the same database. The run gave SIGNOFF PASS, every own check passed on the final
database, and the hand-off views were built and read back.

The run
=======

``make signoff`` started at 17:30:38 and ran the flow and the ECO. When the ECO's stamp was
written at 21:00:27, a watcher stopped make and started its three remaining steps side by side
with the same commands (``signoff run signoff/vsdb.toml -j 8``, ``make -k final-checks`` and
``make handoff``), because on this machine they would not have ended in sequence within the
working day. Each ended with status 0. CI ran on the machine from 17:42 to 18:17, beside
placement, the clock tree and global route, and nothing else ran beside detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - wall time
     - release 1.0
   * - synthesis
     - 17:32:19
     - 0 h 02
     - 0 h 01
   * - floorplan, scan swap, macros, grid
     - 17:34:09
     - 0 h 02
     - 0 h 01
   * - placement, pins, chains
     - 17:44:07
     - 0 h 10
     - 0 h 04
   * - clock tree
     - 17:59:48
     - 0 h 16
     - 0 h 07
   * - global route with the ECO's FF and SS rounds
     - 18:34:40
     - 0 h 35
     - 0 h 15
   * - detailed routing (route_a), 8 passes to 0 markers
     - 20:13:36
     - 1 h 39
     - 2 h 25
   * - fill, final report, extraction and GDS (route, finish)
     - 20:17:03
     - 0 h 03
     - 0 h 02
   * - hold ECO: skew round, FF and SS rounds, routing round and patch, fill, final report, GDS
     - 21:00:27
     - 0 h 43
     - 0 h 24
   * - whole signoff run, 8 jobs
     - 22:09:20
     - 1 h 09
     - 0 h 35
   * - own checks on the final database (final-checks), beside it
     - 21:29:00
     - 0 h 28
     - 0 h 12
   * - hand-off views and their read-back (handoff), beside it
     - 21:55:33
     - 0 h 55
     - 0 h 21

This machine ran every stage about twice as slowly as release 1.0's. The router used 14 h 24 min
of CPU time for the same passes that took 6 h 8 min on the earlier machine in route-06's third
trial, and synthesis took about twice as long. The 15 router threads gave route-07's
marker counts exactly::

    [INFO DRT-0199]   Number of violations = 19488.   elapsed time = 00:20:13
    [INFO DRT-0199]   Number of violations = 2539.    elapsed time = 00:26:25
    [INFO DRT-0199]   Number of violations = 1866.    elapsed time = 00:24:47
    [INFO DRT-0199]   Number of violations = 24.      elapsed time = 00:13:32
    [INFO DRT-0199]   Number of violations = 4.       elapsed time = 00:00:46
    [INFO DRT-0199]   Number of violations = 3.       elapsed time = 00:00:34
    [INFO DRT-0199]   Number of violations = 3.       elapsed time = 00:00:32
    [INFO DRT-0199]   Number of violations = 0.       elapsed time = 00:04:02
    [INFO DRT-0267] cpu time = 14:24:06, elapsed time = 01:30:59, memory = 15831.22 (MB), peak = 21067.14 (MB)
    Elapsed time: 1:38:54[h:]min:sec. CPU time: user 55225.01 sys 689.99 (942%). Peak memory: 21572748KB.

Detailed routing took 1 h 39 min on this machine, within the two hours asked, against release
1.0's 2 h 25 min on the faster one. On the earlier machine the same passes took 43 min
(route-07). The global-route rounds gave release 1.0's figures exactly (3,376 hold buffers from
the tree stage, +21.1 ps setup and +25.5 ps hold at SS after the rounds).

The ECO
=======

The skew round split the one root that route-07 found, and the FF and SS rounds and the routing
round followed::

    eco skew: core_clk registers 412.8 to 517.9 ps at SS, skew 105.1 ps, target 95.0 ps
    eco skew: clknet_0__44199_ (1 registers over the target) left alone, 1.1 ps from its buffer to its last load
    eco skew: clknet_0__44266_ (28 registers over the target) split, 48.2 ps from its buffer to its last load, 4 of 8 loads to eco_clock_split_1
    eco patch: 2 corner spacings between routed and held wires in .../eco/skew/held/check_copied.rpt, 2 line ends of 2 nets extended
    FF round:  min wns 2.4 before, [INFO RSZ-0032] Inserted 3 hold buffers.
    SS round:  max wns -6.8 tns -13.1 failing 2 before; min wns 27.8
    eco: u_line_store.u_data5.u_macro/wclk 4.0 ps against the register mean, its gate u_line_store.u_data5.u_write_gate.u_icg now ICGx8DC_ASAP7_75t_L, -12.6 ps
    eco SS: 32 nets to route
    eco route: round 2, 41 nets to route in a scratch block, every other net held
    eco route: 0 router markers in the scratch block
    eco patch: 23 corner spacings between routed and held wires in .../eco/held/check_copied.rpt, 23 line ends of 12 nets extended
    eco patch: 0 corner spacings between routed and held wires in .../eco/held/check_patched.rpt, 0 line ends of 0 nets extended

Sign-off
========

The whole signoff run on the final database (the ECO's), from build/signoff/vsdb/report.json
and the run's output::

    PASS  slack        51 of 51 items passed, 587 s
    PASS  electrical   19 of 19 items passed, 582 s
    PASS  routing      6 of 6 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 1385 s
    PASS  ir           2 of 2 items passed, 1459 s
    PASS  clocks       33 of 33 items passed, 4078 s
    figures: bench_aligned_lmul8_cycles=8 bench_unaligned_lmul8_cycles=9 bench_commit_to_drain_cycles=12 synth_cells=52577 die_area_um2=20918 core_area_um2=20296 cell_area_um2=9455.5 wire_length_um=5.8088e+05 power_mw=118.69 period_ns=1 setup_slack_ns=0.00765 hold_slack_ns=0.003959 timed_endpoints=85809 exceptions=18 excepted_endpoints=202 max_delays_ns=1 multicycles=19
    SIGNOFF PASS vsdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 23 checks each gave PASS. The lock check compared the limits with the locked copy
beside the checkout and passed. The record check found the run's figures within 2% of
runs/signoff.csv, which holds release 1.0's.

.. list-table:: Figures against the limits
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
     - release 1.1
   * - setup at SS, func, bist and shift
     - 0
     - +12.4, +12.4, +737.3 ps
     - +7.7, +7.7, +737.2 ps (u_align.cb_line_addr[37] to u_drain.push_b_entry_q[13])
   * - hold at FF, func, bist and shift
     - 0
     - +4.4, +5.2, +6.1 ps
     - +4.8, +4.0, +4.0 ps (scan_in[3] to u_drain.fifo[0][1357]/SI)
   * - hold at SS, func
     - 0
     - +18.1 ps
     - +15.2 ps
   * - slew, worst pin at SS
     - 0.32 ns
     - 0.318 ns, none over
     - 0.3185 ns, none over
   * - clock-pin slew at TT
     - 60 ps
     - 43.2 ps
     - 42.6 ps
   * - port skew, core_clk at SS
     - 50 ps
     - 39.4 ps
     - 40.4 ps
   * - IR drop at full load, VSS and VDD
     - 2.4%
     - 2.27% and 1.69% at 118.7 mW (estimate)
     - 2.27% and 1.69% at 118.7 mW (estimate)
   * - routing violations, opens, shorts
     - 0
     - 0, 0 of 62,337 nets, 0
     - 0, 0 of 62,324 nets, 0
   * - wire, vias
     - none
     - 582,336 um
     - 580,880 um, 674,141 vias
   * - deck markers beyond a stock block's
     - 0
     - 0
     - 0

The own checks
==============

``make -k final-checks`` on the same database::

    four-state: 2188 checked cycles, 0 unknown samples, 1 drained lines, 1 releases, 1 AXI reads, cmt_empty 1
    FOUR-STATE PASS
    netlist: 16 chains, 826 to 827 flops, 2 lockup latches, 13225 of 13225 flops on chains
    SCAN-SHIFT PASS
    flops behind a clock gate: 13080 of 13225, 98.90% (at least 92.00%)
    SLVT cells: 469 of 61067, 0.77% (at most 35.00%)
    NETLIST-COUNTS PASS
    SS     core_clk  registers   13080   8-16    414.1    456.8    509.2    95.1  skew <= 100                        ok
    SS     core_clk  macros         26    6-8    388.1    426.5    452.4    64.3  max - register mean -4.4 <= 0      ok
    SS     axi_clk   registers      56  12-13    433.1    436.2    438.4     5.3  skew <= 100                        ok
    FF     core_clk  registers   13080   8-16    243.5    270.0    308.0    64.5  skew <= 100                        ok
    CLOCK-SKEW PASS
    idle           2.589                6.5%  15%                        1.676                 4.265
    partial       11.616               29.3%  40%                       15.245                26.861
    full          39.615              100.0%  reference                 51.913                91.528
    POWER PASS
    SRAM-ENABLES PASS
    macro input pins: 1732, 1594 observed, 138 tied, 0 not observed
    CAPTURE PASS
    good: MBIST_STATUS 0000 before the start, 0001 0002 in 2 polls, 0002 at the last read; done 1, no fail flag
    faulty: MBIST_STATUS 0000 before the start, 0101 0102 in 2 polls, 0102 at the last read; done 1, FAIL u_line_store.u_data3.u_macro
    BIST PASS
    observation flops: 59; loads: 58 scan inputs, 0 lockup latches, 1 scan_out ports, through 7 buffers
    OBSERVE-LOADS PASS

The core_clk register skew at SS is 95.1 ps, from u_ecc.capture_data[206] to
u_window.entry_tag[2][37]. Drain FIFO entry 0, the latest registers before the skew round (517.9
ps), is no longer the latest. The skew is 2 ps less than release 1.0's 97.0 ps, and 4.9 ps
under the limit.

The hand-off views
==================

``make handoff`` built every view into build/handoff, and checks/handoff.py read them back::

    netlist
      61080 instances, 2840 port bits (39 unread or tied), 13225 scan flops
    GDS
      top vsdb, 158.112 x 132.3 um, 130 cells placed
    LEF
      size 158.112 x 132.300 um
      2840 signal pins, 0 off their edge, layer or span
      VDD: 75 M9 shapes under 5 bumps
      VSS: 60 M9 shapes under 4 bumps
    Liberty vsdb_SS
      2840 ports, 4174 arcs, 0 ports without their arcs
    scan chains
      16 chains of 826 to 827 flops, 13225 flops, 2 lockup latches
    largest difference between model and flat slack: 0.00 ps (tolerance 0.5 ps), 1.12 ps at outputs loaded with 25 fF (tolerance 5.0 ps)
    HANDOFF PASS

The integration notes take their pin spans, latencies and model table from this output
(``flow/integration_tables.py``).

The release bars
================

``signoff run signoff/vsdb.toml --release -j 8 --out build/signoff-release`` on the same final
database started at 21:45, beside the rest of the run, and ended at 23:03 after 1 h 18 min::

    PASS  routing      6 of 6 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 1402 s
    PASS  clocks       33 of 33 items passed, 4620 s
    SIGNOFF PASS vsdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report.json gives the verdict PASS under the release bars, with no check left unrun and no
open item, since signoff/pending is empty.

Not run
=======

No signoff item was skipped or waived. The figures through the macros, the macro power and the
IR figures rest on the kit's typical-only SRAM views and are estimates. runs/signoff.csv was not
rewritten with this run's figures (``--record``), so it still holds release 1.0's. The run was
not made from a fresh clone with an empty HOME, as release 1.0's was, but from the session's
checkout of the same commit with no local change.

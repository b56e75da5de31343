===========
release-1.2
===========

Release 1.2 rebuilds the block after three RTL and flow repairs:

* u_drain.out_valid (drn_valid) joins drain_active, and u_sequencer.vq_beat.read
  (vrf_req_valid) joins the sequencer's active term, so that each block gate is enabled whenever
  a port flop behind it is high and the first reset edge after power-up clears it (commit
  834a8ae).
* Only the first next-page beat behind a store loads its page (commit 834a8ae).
* The ECO's line-end patch matches escaped net names (commit e12a2c5), and the ECO has a
  clock-pin slew round at TT after the skew round (commit 0a0d05a).

The flow ran from an empty build folder (a link to a folder of its own under /var/cache) on a
checkout of commit 834a8ae. Synthesis, placement, the clock tree, routing and the final report
ran once. The ECO ran three times, and the database of the third run, at commit 0a0d05a, is the
final one. The commits between 834a8ae and 0a0d05a change no input of the stages before the ECO,
which ``make`` confirmed by its stage digests ("inputs unchanged"). Later commits change only
runs/, the README and the documents.

The run
=======

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - wall time
     - release 1.1
   * - synthesis
     - 06:13:32
     - 0 h 01
     - 0 h 02
   * - floorplan, scan swap, macros, grid
     - 06:14:23
     - 0 h 01
     - 0 h 02
   * - placement, pins, chains
     - 06:19:48
     - 0 h 05
     - 0 h 10
   * - clock tree
     - 06:26:49
     - 0 h 07
     - 0 h 16
   * - global route with the ECO's FF and SS rounds
     - 06:42:03
     - 0 h 15
     - 0 h 35
   * - detailed routing (route_a), 7 passes to 0 markers
     - 07:29:29
     - 0 h 47
     - 1 h 39
   * - fill, final report, extraction and GDS (route, finish)
     - 07:31:25
     - 0 h 02
     - 0 h 03
   * - hold ECO, first try: stopped in the line-end patch
     - 07:39:23
     - 0 h 08
     -
   * - hold ECO, second try: no slew round
     - 08:03:43
     - 0 h 09
     - 0 h 43
   * - hold ECO, third try: with the slew round (final database)
     - 08:54:33
     - 0 h 12
     -
   * - whole signoff run, 8 jobs, on the third ECO's database
     - 09:34:07
     - 0 h 32
     - 1 h 09
   * - own checks (final-checks), beside it
     - 09:14:03
     - 0 h 12
     - 0 h 28
   * - hand-off views and their read-back (handoff), beside it
     - 09:23:39
     - 0 h 21
     - 0 h 55

This machine ran about twice as fast as release 1.1's. Detailed routing took 47 min on 15
threads, with markers close to release 1.1's, pass for pass::

    [INFO DRT-0199]   Number of violations = 19063.
    [INFO DRT-0199]   Number of violations = 2517.
    [INFO DRT-0199]   Number of violations = 1725.
    [INFO DRT-0199]   Number of violations = 38.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:47:57, elapsed time = 00:42:32, memory = 15883.46 (MB), peak = 20995.25 (MB)
    Elapsed time: 47:24.70[h:]min:sec. CPU time: user 25940.32 sys 677.87 (935%). Peak memory: 21499136KB.

The clock tree stage inserted 3,186 hold buffers, and after the global-route rounds the block
had +20.2 ps of setup and +7.8 ps of hold at SS.

The ECO's line-end patch
========================

The first ECO stopped after its routing round::

    eco check: 162 markers in the block
    Error: eco_route.tcl, 307 eco_held: 1 nets without wiring in .../eco/held/routed.def: ['u_line_store.u_data3.g_pair\\[64\\].u_pair.b']

The patch step of flow/eco_held.py compared the escaped names of the routed nets
(``g_pair\[64\]``) with the unescaped names it read from the DEF, so a routed net with a bracket
in its name seemed to have no wiring. The wire copy before it already compared both forms.
Commit e12a2c5 compares both sides unescaped. On the same files the step then extended 4 line
ends of 4 nets, and the second ECO ran through.

The clock-pin slew round
========================

The signoff run on the second ECO's database (08:04 to 08:37, with ``--record``) passed every
check but clocks::

    FAIL  clocks       30 of 33 items passed, 1909 s
            fail slew/func/TT: 62.116 ps (at most 60), u_trst_sync.first_stage$_DFF_P_/CLK; 1 of 13168 pins over
            fail slew/shift/TT: 62.116 ps (at most 60), u_trst_sync.first_stage$_DFF_P_/CLK; 1 of 13227 pins over
            fail slew/bist/TT: 62.116 ps (at most 60), u_trst_sync.first_stage$_DFF_P_/CLK; 1 of 13227 pins over
    SIGNOFF FAIL vsdb (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first stage of the TAP reset synchronizer is placed beside the jtag_trst_n pin at x = 141.7
um. The tree builder put it on the leaf net clknet_3_3__leaf_jtag_tck_regs with seven loads at x
= 48 to 92 um, driven by a BUFx12 at x = 75.8 um, so its pin lies at the end of a 66 um branch.
The next worst clock pin of the block was at 46.5 ps. The own checks and the hand-off views of
that database passed.

flow/eco_slew.tcl times every register and macro clock pin at TT with the extracted block and
moves each pin over 55 ps to a second buffer of the driver's cell beside the driver, on the same
net above. The skew round's routing round then routes the three changed nets::

    eco slew: worst clock pin 62.1 ps at TT, target 55.0 ps, 1 nets over
    eco slew: u_trst_sync.first_stage$_DFF_P_/CLK 62.1 ps, from clknet_3_3__leaf_jtag_tck_regs to eco_slew_split_1
    eco route: round 1, 3 nets to route in a scratch block, every other net held
    eco route: 0 router markers in the scratch block
    eco patch: 1 corner spacings between routed and held wires in .../eco/skew/held/check_copied.rpt, 1 line ends of 1 nets extended

On the third ECO's database the worst clock pin at TT is 46.5 ps (u_drain.fifo[1][820]), from
the same timing as the signoff run's, read in an OpenROAD session on the final database and its
SPEF.

The rest of the ECO
===================

The skew round found nothing to split, because the core_clk register skew was 82.9 ps at SS
against its target of 95 ps. The FF and SS rounds and the routing round gave the same lines in
the second and third tries::

    eco skew: core_clk registers 408.5 to 491.4 ps at SS, skew 82.9 ps, target 95.0 ps
    eco skew: 0 root nets split
    eco FF: 16 nets to route
    max wns 8.3 tns 0.0 failing 0
    min wns 12.5 tns 0.0 failing 0
    eco: 0 delay buffers on macro clock pins
    eco SS: 17 nets to route
    eco route: round 1, 33 nets to route in a scratch block, every other net held
    eco route: 0 router markers in the scratch block
    eco patch: 4 corner spacings between routed and held wires in .../eco/held/check_copied.rpt, 4 line ends of 4 nets extended
    eco patch: 0 corner spacings between routed and held wires in .../eco/held/check_patched.rpt, 0 line ends of 0 nets extended

Sign-off
========

The whole signoff run on the final database, with ``--record`` because the repairs move the
recorded figures (runs/signoff.csv now holds this run's), from build/signoff/vsdb/report.json
and the run's output::

    PASS  crossings    7 of 7 items passed
    PASS  slack        51 of 51 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed, 683 s
    PASS  clocks       33 of 33 items passed, 1881 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_aligned_lmul8_cycles=8 bench_unaligned_lmul8_cycles=9 bench_commit_to_drain_cycles=12 synth_cells=52582 die_area_um2=20918 core_area_um2=20296 cell_area_um2=9393.5 wire_length_um=5.7226e+05 power_mw=118.32 period_ns=1 setup_slack_ns=0.0255 hold_slack_ns=0.005646 timed_endpoints=85810 exceptions=18 excepted_endpoints=202 max_delays_ns=1 multicycles=19
    SIGNOFF PASS vsdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks each gave PASS. The crossings check passed with the BIST status entry that
names the running flag (u_mbist.bist_active in the netlist), done and the fail flags and gives
the reason that holds for them.

.. list-table:: Figures against the limits
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
     - release 1.2
   * - setup at SS, func, bist and shift
     - 0
     - +7.7, +7.7, +737.2 ps
     - +25.5, +25.5, +4,716.7 ps (u_align.cb_line_addr[12] to u_drain.push_b_entry_q[11])
   * - hold at FF, func, bist and shift
     - 0
     - +4.8, +4.0, +4.0 ps
     - +5.9, +5.6, +5.6 ps
   * - hold at SS, func
     - 0
     - +15.2 ps
     - +12.5 ps
   * - slew, worst pin at SS
     - 0.32 ns
     - 0.3185 ns, none over
     - 0.2945 ns, none over
   * - clock-pin slew at TT
     - 60 ps
     - 42.6 ps
     - 46.5 ps (62.1 ps before the slew round)
   * - port skew, core_clk at SS
     - 50 ps
     - 40.4 ps
     - 30.0 ps
   * - IR drop at full load, VSS and VDD
     - 2.4%
     - 2.27% and 1.69% at 118.7 mW (estimate)
     - 2.27% and 1.68% at 118.3 mW (estimate)
   * - routing violations, opens, shorts
     - 0
     - 0, 0 of 62,324 nets, 0
     - 0, 0 of 61,753 nets, 0
   * - wire
     - none
     - 580,880 um
     - 572,260 um

The own checks
==============

``make -k final-checks`` on the same database::

    FOUR-STATE PASS
    power-up: case vrf_req_valid, start pipe_enable 1 drain_enable 0, 4 cycles checked, 0 misses
    power-up: case drn_valid, start pipe_enable 1 drain_enable 1, 4 cycles checked, 0 misses
    POWER-UP PASS
    netlist: 16 chains, 826 to 827 flops, 2 lockup latches, 13225 of 13225 flops on chains
    SCAN-SHIFT PASS
    flops behind a clock gate: 13080 of 13225, 98.90% (at least 92.00%)
    SLVT cells: 459 of 60488, 0.76% (at most 35.00%)
    NETLIST-COUNTS PASS
    SS     core_clk  registers   13080   8-16    408.5    443.2    491.4    82.9  skew <= 100                        ok
    SS     core_clk  macros         26    7-9    407.4    423.9    435.0    27.6  max - register mean -8.2 <= 0      ok
    SS     axi_clk   registers      56  12-13    419.9    422.9    424.8     4.9  skew <= 100                        ok
    SS     jtag_tck  registers      91    4-4    166.2    173.0    180.4    14.2  skew <= 200                        ok
    FF     core_clk  registers   13080   8-16    239.6    260.9    293.2    53.6  skew <= 100                        ok
    CLOCK-SKEW PASS
    idle           2.556                6.5%  15%                        1.676                 4.231
    partial       11.581               29.5%  40%                       15.245                26.826
    full          39.308              100.0%  reference                 51.913                91.221
    POWER PASS
    SRAM-ENABLES PASS
    macro input pins: 1732, 1594 observed, 138 tied, 0 not observed
    CAPTURE PASS
    good: MBIST_STATUS 0000 before the start, 0001 0002 in 2 polls, 0002 at the last read; done 1, no fail flag
    faulty: MBIST_STATUS 0000 before the start, 0101 0102 in 2 polls, 0102 at the last read; done 1, FAIL u_line_store.u_data3.u_macro
    BIST PASS
    OBSERVE-LOADS PASS

The four-state and power-up simulations run on the RTL, the others on the final database. The
jtag_tck register skew at SS fell from 26.0 ps to 14.2 ps with the slew round, since
u_trst_sync.first_stage had been the latest jtag_tck register.

The hand-off views
==================

``make handoff`` built every view into build/handoff, and checks/handoff.py read them back::

    netlist
      60501 instances, 2840 port bits (39 unread or tied), 13225 scan flops
    GDS
      top vsdb, 158.112 x 132.3 um, 129 cells placed
    Liberty vsdb_SS
      2840 ports, 4174 arcs, 0 ports without their arcs
    scan chains
      16 chains of 826 to 827 flops, 13225 flops, 2 lockup latches
    largest difference between model and flat slack: 0.00 ps (tolerance 0.5 ps), 1.16 ps at outputs loaded with 25 fF (tolerance 5.0 ps)
    HANDOFF PASS

The integration notes take their pin spans, latencies and model table from this output
(``flow/integration_tables.py``).

The release bars
================

``signoff run signoff/vsdb.toml --release -j 8 --out build/signoff-release`` on the same final
database, with the new runs/signoff.csv, ran from 09:38 to 10:13::

    PASS  routing      6 of 6 items passed, 434 s
    PASS  drc          3 of 3 items passed, 764 s
    PASS  clocks       33 of 33 items passed, 2052 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vsdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report.json gives the verdict PASS under the release bars, with no check left unrun and no
open item, since signoff/pending is empty.

CI (``.ci/run`` on a clean clone of the commit that adds this record's first version, with an
empty HOME) ended with status 0 in 17 min.

Not run
=======

No signoff item was skipped or waived. The figures through the macros, the macro power and the
IR figures rest on the kit's typical-only SRAM views and are estimates. The run was made on a
clone of the repository with HOME set, not from a fresh clone with an empty HOME, and make was
not run as one ``make signoff``: the flow and the ECO ran under ``make eco``, and the three
steps after it ran side by side, the signoff run with ``--record``.

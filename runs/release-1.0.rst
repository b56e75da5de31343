===========
release-1.0
===========

Release 1.0 is commit 9d945e0. ``make signoff`` was run from a clean clone of that commit with an
empty build folder (a link to a folder of its own under /var/cache) and HOME empty, on 8 threads
and 14 for detailed routing, with no other run on the machine. It rebuilt every result:
synthesis to the routed database, the hold ECO with its routing round and line-end patch, GDS,
the whole signoff run, the own checks on the final database and the hand-off views. make ended
with status 0.

The run
=======

The clone was made at 03:39:47 and ``make signoff`` started at once. The stage stamps, the
flow's logs and the make log give these wall times:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - wall time
   * - synthesis
     - 03:40:34
     - 0 h 01
   * - floorplan, scan swap, macros, grid
     - 03:41:16
     - 0 h 01
   * - placement, pins, chains
     - 03:45:37
     - 0 h 04
   * - clock tree
     - 03:52:37
     - 0 h 07
   * - global route with the ECO's FF and SS rounds
     - 04:08:06
     - 0 h 15
   * - detailed routing (route_a), 8 passes to 0 markers
     - 06:33:20
     - 2 h 25
   * - fill, final report, extraction and GDS (route, finish)
     - 06:35:18
     - 0 h 02
   * - hold ECO: repair rounds, routing round and patch, fill, final report, GDS
     - 06:59:00
     - 0 h 24
   * - whole signoff run, 8 jobs
     - 07:33:39
     - 0 h 35
   * - own checks on the final database (final-checks)
     - 07:45:59
     - 0 h 12
   * - hand-off views and their read-back (handoff)
     - 08:06:37
     - 0 h 21

The whole run took 4 h 27 min (``/usr/bin/time``: 4:26:49, 21.9 GB at the most). The router's passes gave route-05's marker counts exactly, at
these wall times (14 threads)::

    [INFO DRT-0199]   Number of violations = 24401.   elapsed time = 00:19:50
    [INFO DRT-0199]   Number of violations = 3512.    elapsed time = 00:31:46
    [INFO DRT-0199]   Number of violations = 2593.    elapsed time = 00:27:07
    [INFO DRT-0199]   Number of violations = 157.     elapsed time = 00:21:08
    [INFO DRT-0199]   Number of violations = 43.      elapsed time = 00:11:06
    [INFO DRT-0199]   Number of violations = 11.      elapsed time = 00:16:41
    [INFO DRT-0199]   Number of violations = 5.       elapsed time = 00:07:05
    [INFO DRT-0199]   Number of violations = 0.       elapsed time = 00:06:29
    Elapsed time: 2:25:13[h:]min:sec. CPU time: user 69366.93 sys 676.17 (803%). Peak memory: 21935388KB.

Detailed routing took 11 minutes longer than in route-05 (2 h 14 min) for the same passes
(runs/route-06.rst locates the slowest workers and what makes them slow). The
global-route rounds and the ECO gave route-05's figures, and the ECO's routing round gave those
of runs/eco-03.rst::

    eco SS: 59 nets to route
    max wns 21.1 tns 0.0 failing 0
    min wns 25.5 tns 0.0 failing 0
    eco: 3 macro clock gates sized up
    eco route: round 1, 70 nets to route in a scratch block, every other net held
    eco route: 13 router markers in the scratch block
    eco route: held nets named by markers, routed again: _15581_ net9808
    eco check: 197 markers in the block
    eco patch: 43 corner spacings between routed and held wires in .../eco/held/check_copied.rpt, 43 line ends of 15 nets extended
    eco check: 154 markers in the block
    eco patch: 0 corner spacings between routed and held wires in .../eco/held/check_patched.rpt, 0 line ends of 0 nets extended

Sign-off
========

The whole signoff run on the final database (the ECO's)::

    PASS  lvs          7 of 7 items passed, 154 s
    PASS  electrical   19 of 19 items passed, 324 s
    PASS  slack        51 of 51 items passed, 327 s
    PASS  routing      6 of 6 items passed, 408 s
    PASS  drc          3 of 3 items passed, 609 s
    PASS  ir           2 of 2 items passed, 725 s
    PASS  mutants      2 of 2 items passed, 757 s
    PASS  clocks       33 of 33 items passed, 2073 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_aligned_lmul8_cycles=8 bench_unaligned_lmul8_cycles=9 bench_commit_to_drain_cycles=12 synth_cells=52577 die_area_um2=20918 core_area_um2=20296 cell_area_um2=9457.5 wire_length_um=5.8234e+05 power_mw=118.69 period_ns=1 setup_slack_ns=0.012382 hold_slack_ns=0.00443 timed_endpoints=85809 exceptions=18 excepted_endpoints=202 max_delays_ns=1 multicycles=19
    SIGNOFF PASS vsdb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lines left out above are the other 19 checks, each PASS. The lock check was not applicable:
the clone had no locked copy of the limits beside it, so nothing was compared. CI runs the lock
check on every landing.

.. list-table:: Figures of the release against the limits
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
   * - setup, func, bist and shift at SS
     - 0
     - +12.4, +12.4 and +737.3 ps
   * - hold at FF, func, bist and shift
     - 0
     - +4.4, +5.2 and +6.1 ps
   * - hold at SS, func
     - 0
     - +18.1 ps
   * - slew, worst pin at SS
     - 0.32 ns
     - 0.318 ns, none over
   * - clock-pin slew at TT
     - 60 ps
     - 43.2 ps
   * - port skew, core_clk at SS
     - 50 ps
     - 39.4 ps
   * - IR drop at full load, VSS and VDD
     - 2.4%
     - 2.27% and 1.69% at 118.7 mW (estimate)
   * - routing violations, opens, shorts
     - 0
     - 0, 0 of 62,337 nets, 0
   * - deck markers beyond a stock block's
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
    SLVT cells: 469 of 61080, 0.77% (at most 35.00%)
    NETLIST-COUNTS PASS
    SS     core_clk  registers   13080   8-16    412.2    454.1    509.2    97.0  skew <= 100                        ok
    SS     core_clk  macros         26    6-8    389.0    424.7    442.8    53.8  max - register mean -11.3 <= 0     ok
    CLOCK-SKEW PASS
    idle           2.589                6.5%  15%                        1.676                 4.265
    partial       11.621               29.3%  40%                       15.245                26.866
    full          39.622              100.0%  reference                 51.913                91.535
    POWER PASS
    SRAM-ENABLES PASS
    macro input pins: 1732, 1594 observed, 138 tied, 0 not observed
    CAPTURE PASS
    good: MBIST_STATUS 0000 before the start, 0001 0002 in 2 polls, 0002 at the last read; done 1, no fail flag
    faulty: MBIST_STATUS 0000 before the start, 0101 0102 in 2 polls, 0102 at the last read; done 1, FAIL u_line_store.u_data3.u_macro
    BIST PASS
    observation flops: 59; loads: 58 scan inputs, 0 lockup latches, 1 scan_out ports, through 7 buffers
    OBSERVE-LOADS PASS

The hand-off views
==================

``make handoff`` built the GDS, the abstract LEF, Liberty models at SS, TT and FF (each in an
OpenROAD session of its own), the netlist and SPEF, the constraints by mode and corner, the chain
description and the BIST sequence into build/handoff, and checks/handoff.py read them back::

    netlist
      61093 instances, 2840 port bits (39 unread or tied), 13225 scan flops
    GDS
      top vsdb, 158.112 x 132.3 um, 130 cells placed
    LEF
      size 158.112 x 132.300 um
      2840 signal pins, 0 off their edge, layer or span
      VDD: 75 M9 shapes under 5 bumps
      VSS: 60 M9 shapes under 4 bumps
      obstructions on M1, M2, M3, M4, M5, M6, M7, M8, M9
    Liberty vsdb_SS
      2840 ports, 4174 arcs, 0 ports without their arcs
    scan chains
      16 chains of 826 to 827 flops, 13225 flops, 2 lockup latches
    BIST sequence
      13 SVF statements
    largest difference between model and flat slack: 0.00 ps (tolerance 0.5 ps), 1.12 ps at outputs loaded with 25 fF (tolerance 5.0 ps)
    HANDOFF PASS

The model table of the integration notes (section Timing models) is printed from this output by
``flow/integration_tables.py --check-log``.

The release bars
================

``signoff run signoff/vsdb.toml --release -j 8 --out build/signoff-release`` on the same final
database started at 07:38, once make's own signoff run had ended, beside the own checks and the
hand-off views. It ended at 08:06 after 28 min::

    PASS  routing      6 of 6 items passed, 509 s
    PASS  drc          3 of 3 items passed, 665 s
    PASS  clocks       33 of 33 items passed, 1677 s
    SIGNOFF PASS vsdb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its report gives the verdict PASS under the release bars, with no check left unrun and no open
item, since signoff/pending is empty.

Earlier attempts
================

Two earlier release runs did not finish. The first, from commit d992665, was killed by the
kernel's out-of-memory killer in the seventh pass of detailed routing, because the ECO's routing
trials of runs/eco-02.rst and a second signoff run shared the machine with the router (17 GB
resident, 22 GB at its peak). Its passes gave route-05's marker counts up to the kill. Since then a
release run is started only with nothing else planned beside detailed routing. The second, from
commit 9d945e0, ended in detailed routing when the machine was restarted, after the same marker
counts in its first pass. Neither left a database that was used.

Not run
=======

No signoff item was skipped or waived. The figures through the macros, the macro power and the
IR figures rest on the kit's typical-only SRAM views and are estimates.

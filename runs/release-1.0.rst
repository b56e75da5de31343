===========
release-1.0
===========

Release 1.0 has not been made. Its first run, ``make signoff`` from a clean clone of commit
d992665 with an empty build folder (a link to a folder of its own under /var/cache), stopped in
detailed routing when the kernel's out-of-memory killer ended the router. This record keeps what
the run showed, and the ``signoff run --release`` that was made on route-05's final database.

The run
=======

The clone was made at 19:31 and ``make signoff`` started at once, with HOME empty, on 8 threads
and 14 for detailed routing. The stage stamps and the make log give these wall times:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - wall time
     - route-05 (runs/route-05.rst)
   * - synthesis
     - 19:32:40
     - 0 h 01
     - as part of 24 min to the global-route rounds
   * - floorplan, scan swap, macros, grid
     - 19:33:32
     - 0 h 01
     -
   * - placement, pins, chains
     - 19:38:14
     - 0 h 05
     -
   * - clock tree
     - 19:44:54
     - 0 h 07
     -
   * - global route with the ECO's FF and SS rounds
     - 19:58:17
     - 0 h 13
     -
   * - detailed routing (route_a)
     - killed at 22:42:26
     - 2 h 44 min, in the router's seventh pass of eight
     - 2 h 14 min to 0 markers

The global-route rounds gave route-05's figures (``eco SS: 59 nets to route``, ``max wns 21.1``,
``min wns 25.5``), and the router's passes gave route-05's marker counts exactly, though later,
because other runs shared the machine from 20:00::

    20:25:27 [INFO DRT-0199]   Number of violations = 24401.
    21:07:13 [INFO DRT-0199]   Number of violations = 3512.
    21:37:53 [INFO DRT-0199]   Number of violations = 2593.
    22:00:46 [INFO DRT-0199]   Number of violations = 157.
    22:12:37 [INFO DRT-0199]   Number of violations = 43.
    22:29:39 [INFO DRT-0199]   Number of violations = 11.
    22:36:52 [INFO DRT-0199]   Number of violations = 5.
    22:42:26 Elapsed time: 2:44:07[h:]min:sec. CPU time: user 70144.61 sys 638.51 (718%). Peak memory: 21926836KB.
    22:42:26 make: *** [flow/flow.mk:103: route_a] Error 2

From the kernel log::

    Out of memory: Killed process 15932 (openroad.bin) total-vm:18033696kB, anon-rss:17266520kB

The router held 17 GB (22 GB at its peak). Beside it ran the ECO's routing trials of
runs/eco-02.rst (up to 10 GB) and, from 22:33, the ``signoff run --release`` below with 8 jobs,
whose timing, routing and IR sessions took the rest of the 47 GB. The fault is the run plan, not
the flow: detailed routing needs the machine alone, with nothing beside it that holds more than
a few gigabytes. A release run is started only when no other run is planned for its four hours.

The release bars on route-05's final database
=============================================

With no release database, ``signoff run signoff/vsdb.toml --release -j 8 --out
build/signoff-release`` was run on route-05's final database (the development build of commit
d992665, whose routed stages the release run repeated marker for marker up to the kill). It
ended at 23:04 after 30 min::

    FAIL  drc          3 of 5 items passed, 602 s
            fail rule/M2.S.6: 8 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (121.82, 61.97) in vsdb, (89.53, 81.67) in vsdb, (91.54, 84.91) in vsdb and 5 more; stock blocks have none [open: ...]
            fail rule/M3.S.6: 14 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (120.02, 62.54) in vsdb, (89.02, 81.40) in vsdb, (95.82, 77.93) in vsdb and 11 more; stock blocks have none [open: ...]
    FAIL  routing      5 of 7 items passed, 663 s
            fail rules/Corner_Spacing/M2: 13 in .../routing/violations.txt: _00246_ and net11081 at 121.817 61.965 um, ... [open: ...]
            fail rules/Corner_Spacing/M3: 30 in .../routing/violations.txt: _00246_ and _00248_ at 120.015 62.538 um, ... [open: ...]
    PASS  clocks       33 of 33 items passed, 1796 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_aligned_lmul8_cycles=8 bench_unaligned_lmul8_cycles=9 bench_commit_to_drain_cycles=12 synth_cells=52577 die_area_um2=20918 core_area_um2=20296 cell_area_um2=9457.5 wire_length_um=5.8234e+05 power_mw=118.69 period_ns=1 setup_slack_ns=0.012382 hold_slack_ns=0.00443 timed_endpoints=85809
    SIGNOFF FAIL vsdb (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but routing and drc passed, and those two fail only on the open rows of
signoff/pending (vsdb:routing, vsdb:drc), the 43 corner spacings of the ECO's routing round.
Under the release bars an open row fails, so the block cannot be released as it stands.

========
route-04
========

Why detailed routing takes so long on this design, what was changed for it, and the closure run
that follows: the RTL of commit e614b5c with the flow of this record's commit. Every figure names
the run or trial it comes from. Timing and power figures through a macro rest on the kit's
typical-only SRAM views and are estimates.

Trials on route-03's global-route database
==========================================

Each trial ran the router (ORFS ``do-5_2_route`` with ``-droute_end_iter 1``) on route-03's
5_1_grt.odb or on a copy with a class of supply shapes taken off, on 7 threads, as a flow variant
of its own, and was stopped during or after its first pass; trial7 is route-03's thread trial.
flow/strip_grid.tcl made the copies (``STRIP=stacks``, ``v1`` and ``upper v1``; 44,644, 1,813
and 61,000 shapes taken off). Two trials ran side by side at a time, so only trials that ran
together are compared by time. The router's progress lines give the time at each tenth; its four
batches of workers end at 30%, 60%, 80% and 100%.

.. list-table::
   :header-rows: 1

   * - trial
     - supply shapes taken off
     - time to 30% (min:s)
     - markers at 30%
     - memory at 30% (GB)
   * - trial7 (route-03, alone)
     - none
     - 9:18
     - 5,670
     - 18.5
   * - stack1, beside v1strip
     - the M2-to-M5 via stacks of the core grid (44,644 shapes)
     - 9:46
     - 4,785
     - 18.0
   * - v1strip, beside stack1
     - the M1-to-M2 via arrays along the rails (1,813 arrays, 1.65 million cuts)
     - 8:41
     - 5,678
     - 13.5
   * - vt, beside sx
     - none
     - 11:17
     - 5,670
     - 18.3
   * - sx, beside vt
     - the grid above M7 (M8, M9, V7, V8: 59,187 shapes) and the M1-to-M2 via arrays
     - 7:55
     - 5,676
     - 10.4

The pin-access step before the first pass took 10 min 24 s to 11 min 35 s in every trial (about
one CPU-hour), whatever was taken off.

Where the time goes. vt and sx ran the router at ``-verbose 2``, which prints each worker's box and
its time in three parts (set-up, routing, write-back), with every line of the log time-stamped
(flow/drt_workers.py stamp), so that each worker's lines can be paired by time although the
threads' lines interleave (flow/drt_workers.py analyze; worst pairing error 0.02 s). Over the
first 430 workers of each:

- vt: set-up 0.86 h, routing 0.48 h of worker time;
- sx: set-up 0.50 h, routing 0.45 h.

So most of a worker's time went into setting it up, not into routing, and the set-up time fell
by 42% with the supply shapes above M7 and the V1 arrays gone. The router's region query, which
a worker draws its fixed shapes from, held 4.86 million shapes on route-03's database, and 2.85
million of them were these: the V1 cuts along the rails (one every 36 nm, 1.65 million) and the
cuts, straps and arrays above M7 (1.21 million); on sx it held 1.98 million. That the set-up
time follows the number of fixed shapes in a worker's box is a reading of these two runs, not a
measurement inside the router. The via stacks from M2 to M5 (stack1) cost no time but cause about a sixth of the first
batch's markers; they carry the current from the straps to the rails and stay.

Worker time per 10 um square, sx, its first three batches (957 workers), north row first, west at
the left::

     1     1     1     0     1     1     1     1     2     0     0     1     1     1     0     0
     8     9    11     7    10     6    15    11    15    10     9     7    14     5     3     2
    28    11    11    11    23    12     8     7     9     7     6     6    18     3    10     5
    85    93   105    69   109    19    14    18    32    13    12    13    35     6    19    16
    84   140   109    61    96    51    47    42    61    44    54    40    39    12    14     9
    55    51   121    77   159    97   209   112   170   141   158   142   178    37    32     8
    27    22    33    39    88    48   149    83   107    97   178   186   408    85    57     7
    44    37    45    43   119    97   163   150   194   229   537   613   908   163   113    35
    31    36    52    24    50    49   157    71   157   170   421   406   323   101    64    12
    50    73    96    40    64    70   119    84   183   203   507   252   269   237    38    11
    35    33    58    19    41    32    45    30    48    35    62    37    58    34    15    10
    46    38    55    31    43    11    14    16    21    11    16     8    16     9    18    20
    36    35    68    26    25     8     7     8    11     7     7     5    10     5    14     8
    31    15    35    23    53    11    16    20    17    11     9     6    10     7    16    11

The east half of the middle band (x = 100 to 130 um, y = 50 to 80 um) takes most of it, and its
slowest workers took 5 to 5.5 minutes each (set-up 129 to 176 s, routing 140 to 191 s), against a
median of about 7 s. The square at x = 120 to 130, y = 60 to 70 um holds, in 8 x 8 um, 44
clock gates (ICGx1) with their 44 enable gates, 37 BUFx12 that start the gated clocks' trees,
and 38 of u_drain's head_select flops: the drain's per-entry clock gates stand together next
to the logic that enables them, each with the root of a small tree of its own (one BUFx12 and
then four to eight). Over the whole block the clock tree has 1,589 BUFx12, 927 dummy loads and
66 delay buffers, and scan flops (SDFHx1) are half of the cell area (4,820 of 9,587 um2).

Changes
=======

- The grid above M7 comes off for detailed routing and goes back after it, in the router's own
  session (flow/upper_grid.tcl, as PRE_DETAIL_ROUTE_TCL and POST_DETAIL_ROUTE_TCL of the routing
  stage). Signals stop at M7, so no signal shape meets these shapes or their cut spacing; put back,
  the 59,187 shapes are the same in place, layer, via and type as before (a round trip on
  route-03's database compared them all).
- The M1-to-M2 rail vias are one cut every 0.54 um in place of every 36 nm (flow/pdn.tcl), about
  29 cuts in place of 435 per 15.66 um of rail. A rail's cells draw well under a microampere per
  um, so the M1 between cuts adds no drop worth the name; signoff's ir judges the grid as before.
- Detailed routing is two stages (flow/flow.mk), so that a routing run can stop between them:
  ``route_a`` runs the flow's router for its first two passes (``VSDB_ROUTE_A_PASSES`` in
  flow/config_drt.mk), which rip up and route every net; ``route`` takes the wires off the nets
  that its markers name, has the router route them again in its incremental mode and repair the
  markers left with its marker-driven passes, at costs rising as the default schedule's do, in a
  session of its own (flow/route_resume.tcl), and fills. The router gives no way to start at a
  later pass of its own schedule from a routed database; its single-step mode does, once the
  marker nets are unrouted. Tried on the kit's gcd: 63 markers after its first pass, 90 after
  the incremental step, 0 after one marker-driven step; the checker (``drt::check_drc``) then read
  4 markers on the written database, against 5 on the stock flow's own routed gcd.

The run
=======

The flow of commit 2e434ae on the RTL of commit e614b5c, in the build folder of route-03: the
changed grid rebuilt the floorplan, and every stage from there ran again on 8 threads (floorplan
to the ECO's rounds at global route, 19:25 to 20:16). Placement, the clock tree and global route
gave route-03's figures again (the grid's V1 cuts lie below the placer and the global router):
the same repair table at global route, and after the ECO's rounds::

    eco SS: 59 nets to route
    max wns 21.1 tns 0.0 failing 0
    min wns 25.5 tns 0.0 failing 0

route_a, the router's first two passes on 14 threads with nothing else running but an
``.ci/run`` check at the lowest priority (``nice -n 19``) for its first 45 minutes, against
route-03's first pass on the same database and thread count::

    route-04  pin access   cpu time = 00:45:11, elapsed time = 00:04:58
    route-03  pin access   cpu time = 00:56:40, elapsed time = 00:06:03
    route-04  pass 0       [INFO DRT-0199]   Number of violations = 24401.
                           cpu time = 08:22:42, elapsed time = 00:44:29, peak = 18379.50 (MB)
    route-03  pass 0       [INFO DRT-0199]   Number of violations = 24458.
                           cpu time = 11:38:03, elapsed time = 01:00:48, peak = 27021.32 (MB)
    route-04  pass 1       [INFO DRT-0199]   Number of violations = 3512.
                           cpu time = 13:37:26, elapsed time = 01:12:55, peak = 21819.94 (MB)
    route-04  route_a      Elapsed time: 2:03:49

Minutes from the start of pass 0 at each tenth, route-04 against route-03::

    route-04  0.9  2.2  3.7  5.6 12.0 14.5 19.8 26.0 29.7 44.4
    route-03  1.2  2.8  5.3  7.6 15.8 19.0 25.5 36.7 43.0 60.7

The first pass took 27% less time and 28% less CPU time for the same markers, and a third less
memory. The second pass took 73 minutes (route-02, on its machine: 54 minutes from 23,993 to
3,286 markers). Its 3,512 markers were mostly M2 end-of-line keep-out (732) and M2 and M3
rechecks and spacing (427, 308 and 275).

The second stage (``route``, flow/route_resume.tcl) then took the wires off the 1,520 nets that
route_a's 3,512 markers name (two more were supply nets) and ran the router's incremental step
on 14 threads::

    route resume: 3512 markers in the first part's report, 1522 nets named, 2 of them special, wires of 1520 nets taken off
    Completing 30% with 4626 violations.      elapsed time = 00:08:57
    Completing 50% with 4626 violations.      elapsed time = 00:26:06
    Completing 70% with 7607 violations.      elapsed time = 00:37:09
    Completing 90% with 10469 violations.     elapsed time = 00:54:38

The step visits every worker, not only those with unrouted nets, and it took longer than the
first pass (54.6 min to 90% against 29.7), with more markers counted at each batch than the
3,512 it started from. It had not ended when the working session ended, and the run was stopped
there, so route-04 has no routed database; the marker-driven steps after it did not run. On the
kit's gcd the same step had raised 63 markers to 90 and the first marker-driven step had cleared
them, so the count after the incremental step alone does not settle whether the stage converges;
its cost does settle that it saves no time against the router's own later passes (route-02's
passes 2 to 8 took 2 h 22 min on its machine).

Open
====

- route-04 has no routed database; its route_a database (3,512 markers) is in the build folder.
- The second routing stage as written costs a full pass before its first marker-driven step.
  Next: let route_a run the router's whole schedule (``VSDB_ROUTE_A_PASSES`` past the last pass),
  which on this machine should take about two hours past route_a's, from route_a's global route.
- The hot spot in the east half of the middle band is untouched: the drain's per-entry clock
  gates and the roots of their trees stand together; spreading them would shorten the slowest
  workers, which set each batch's end.
- The grid's sparser V1 cuts have not yet been judged by signoff's ir or drc, since no routed
  database has them.

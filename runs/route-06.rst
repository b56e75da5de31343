========
route-06
========

A try at the detailed-routing time of release 1.0 (2 h 25 min on 14 threads, against about two
hours asked), and three trials of the router on release 1.0's global-route database that locate
where the time goes and show that detailed routing takes 43 min without the tree rule on the
gated trees' roots. None of it changed the design: the flow of route-06 was
reverted, and the flow of the repository is release 1.0's. Nothing here was timed by signoff.

route-06: register-group gates copied by region
================================================

route-04 found the slowest workers of every pass in the east half of the middle band, where the
drain's 64 per-entry clock gates stood together with the roots of their trees. The drain FIFO is
placed by bit, so the 56 flops of one entry lie over about 50 x 40 um, and each gate stood near
the middle of its own flops (1 to 7 um from their centre, from route-05's clock-tree database).
The flow of commit e65ddb6 therefore copied, before the tree was built, every register-group
gate of at most 64 flops that spanned more than 30 um, once for each region of its flops (halved
along the longer side while a half kept at least eight), each copy at the centre of its own
flops, and gave detailed routing 15 threads in place of 14. The run started from release 1.0's
placement, whose stages are unchanged by the commit. From the flow log::

    gate regions: 76 gates over 30 um split, 205 copies added
    split_leaves: 6 leaf clusters over 35 um split        (release 1.0: 163)
    cts repaired: max slow wns 6.6 tns 0.0 failing 0 worst _82710__region1/ENA
    [INFO RSZ-0032] Inserted 3023 hold buffers.             (release 1.0: 3376)
    eco SS: 176 nets to route
    max wns 26.1 tns 0.0 failing 0
    min wns 5.7 tns 0.0 failing 0

The 64 FIFO gates became four copies each. signoff's equiv, structure and crossings passed on
the clock-tree database with the copies (``-D final=`` a variant holding that database).
Global route had no overflow and used 44.77% of the tracks (release 1.0: 44.29%).

.. list-table::
   :header-rows: 1

   * - detailed routing
     - release 1.0 (14 threads)
     - route-06 (15 threads)
   * - pin access
     - 3 min 6 s
     - 1 min 24 s
   * - pass 0
     - 19 min 50 s, 24,401 markers
     - 19 min 45 s, 25,866 markers
   * - pass 1
     - 31 min 46 s, 3,512 markers
     - 34 min 18 s, 4,524 markers
   * - wire after pass 0
     - 584,276 um
     - 591,945 um

The copies took the long leaf clusters away but not the time, and the second pass was slower
with more markers, so the run was stopped after it and the commit reverted (af89197). The
copies add 205 cells and clock wire for no gain.

Trials on release 1.0's global route
====================================

The router's first two passes ran again on release 1.0's 5_1_grt.odb, with the flow's own
routing hooks, on 15 threads, as an ORFS flow variant of its own with ``-droute_end_iter 1
-verbose 2``, their log time-stamped by flow/drt_workers.py and analysed with it.

Thread count. The trial gave release 1.0's marker counts exactly and took about a tenth less
time than release 1.0's 14 threads::

    pin access  cpu time = 00:29:19, elapsed time = 00:03:00
    pass 0      Number of violations = 24401.   cpu time = 03:26:59, elapsed time = 00:17:58
    pass 1      Number of violations = 3512.    cpu time = 05:19:03, elapsed time = 00:28:31

If every parallel pass gains as much, the whole schedule would take about 2 h 13 min, since the
three guide-tile passes at its end run one worker on one thread (30 min in release 1.0). The flow
keeps 14 threads, so that ``make signoff`` still rebuilds release 1.0's database; the change
belongs with the next release run.

Where the time goes. flow/drt_workers.py over pass 1 (1,360 workers of about 4 x 4 um; set-up
3.18 h, routing 2.12 h of worker time), worker seconds per 10 um square, north row first::

     1     1     1     0     1     0     2     2     3     1     1     1     2     1     1     0
     4     4     6     4     7     4     8     6     9     6     6     4     9     6     6     2
    19    14    17    10    22    14     7     5     6     4     5     3    11     5    12     6
    50   105   130    77    86    36    30    15    22    22    36    21    36    11    31    15
    42    89    99    49    83    45    50    32    42    54   104    59    50    19    27    11
    31    29    78    48   121   112   193    99   145   164   169   128   275   189   137    15
    24    14    36    37    60    67   178    98   101   109   227   289   593   363   298    27
    33    29    51    37    91   110   220   172   216   271   741   919  1912   597   471    68
    28    26    41    23    38    44   129    74   163   200   499   442   767   394   295    34
    35    46    74    31    42    50   102    61   135   183   505   334   311   242   161    18
    17    20    51    25    37    38    46    23    36    34    89    46    50    28    42    14
    25    30    62    30    37    20    14    13    14     9    17     8    10     6    31    20
    21    16    39    19    23     5     6     5     7     4     5     3     4     3    17    11
    11     6    10    18    54    10    11     8    10     5     5     3     5     4    25    14

The slowest workers of both passes lie within x = 114 to 131 um, y = 54 to 67 um, and take 3.5
to 5 minutes each (set-up 90 to 140 s, routing 85 to 170 s), against a median of a few seconds.
Each batch of workers waits for its slowest, so these few workers set most of each pass's time.
The slowest worker's box (118.6 to 122.5, 58.7 to 62.7 um) against a box of the same size in the
middle band further west, from the global-route database:

.. list-table::
   :header-rows: 1

   * - box
     - cell area
     - signal pins
     - nets
     - clock nets
     - nets with the tree's non-default rule
   * - slowest worker
     - 13.5 of 15.6 um2
     - 216
     - 144
     - 41
     - 27
   * - middle band at x = 70 um
     - 11.8 um2
     - 226
     - 119
     - 9
     - 1

The slowest box holds 19 ICGx1 and 9 BUFx12: the FIFO's gates with the roots of their trees,
whose root nets carry the tree builder's double-spacing rule. Pin counts are alike, so the
difference lies in the clock nets and their rule. route-06 moved the gates but not the builder's
buffers above them, and has no worker-level log, so where its slow workers lay is not known.

Without the rule on the gated trees' roots. A second trial ran the same two passes on the same
database and thread count, with one change in the routing session's own hook (a trial copy of
flow/drt_pre.tcl, not committed): the non-default rule came off the root net of every tree below
a register-group gate, the nets driven by a clock buffer whose input a gate drives (115 of the
database's 308 nets with the rule). The trees and their buffers stay as built::

    trial: non-default rule taken off 115 gated tree roots
    pass 0      Number of violations = 19488.   cpu time = 01:28:05, elapsed time = 00:08:17
    pass 1      Number of violations = 2539.    cpu time = 02:00:54, elapsed time = 00:12:43

.. list-table::
   :header-rows: 1

   * - 15 threads, release 1.0's global route
     - rule on every root (the flow)
     - rule off the gated trees' roots
   * - pass 0
     - 17 min 58 s, 24,401 markers, 3 h 27 min of CPU
     - 8 min 17 s, 19,488 markers, 1 h 28 min of CPU
   * - pass 1
     - 28 min 31 s, 3,512 markers, 5 h 19 min of CPU
     - 12 min 43 s, 2,539 markers, 2 h 1 min of CPU
   * - worker time in pass 1, set-up and routing
     - 3.18 h and 2.12 h
     - 1.20 h and 0.80 h
   * - slowest worker in pass 1
     - 4 min 53 s
     - 1 min 46 s

In pass 1 the slowest square (x = 120 to 130, y = 60 to 70 um) fell from 1,912 to 704 worker
seconds, and the squares around it by about the same share. The double spacing of the 64 FIFO
trees' root nets, each about 100 um long and all starting in the same few squares, is therefore
what made those workers slow, more than the number of cells or pins in them. The rule stays on
the core tree's trunks, which carry the clock to every gate.

A third trial ran the router's whole schedule the same way (``DETAILED_ROUTE_END_ITERATION``
64, the flow's setting), on 15 threads with nothing else running, and ended with no marker::

    pin access  cpu time = 00:20:55, elapsed time = 00:02:16
    pass 0      Number of violations = 19488.   elapsed time = 00:08:13
    pass 1      Number of violations = 2539.    elapsed time = 00:12:44
    pass 2      Number of violations = 1866.    elapsed time = 00:10:09
    pass 3      Number of violations = 24.      elapsed time = 00:06:22
    pass 4 to 6 (guide tiles)  4, 3, 3         elapsed time = 00:00:23, 00:00:14, 00:00:14
    last pass   Number of violations = 0.       elapsed time = 00:01:47
    [INFO DRT-0267] cpu time = 06:07:58, elapsed time = 00:40:10, peak = 21552.71 (MB)
    Elapsed time: 43:12.93

Detailed routing took 43 min against release 1.0's 2 h 25 min, with 581,034 um of wire and
673,618 vias (release 1.0: 582,428 um and 685,873 after its passes). The guide-tile passes,
which took 30 min on one thread in release 1.0, took under a minute, because pass 3 left 24
markers in place of 157 and none of them in the FIFO's squares. The routed database of this
trial was filled and extracted by the flow's own stages (ORFS ``do-5_3_fillcell do-5_route
do-finish`` as its flow variant), and ``signoff run -D final=trialndr2 --only slack,electrical``
judged it without the ECO::

    FAIL  electrical   13 of 19 items passed, 187 s
            fail slew/func/SS: 6 pins over; worst _78574_/A3 0.3244 ns (at most 0.32), _73349_/B 0.3243 ns (at most 0.32)
            fail slew/func/FF: 12 pins over; worst _65722_/A2 0.3255 ns (at most 0.32), _65679_/A2 0.3254 ns (at most 0.32)
    FAIL  slack        49 of 51 items passed, 188 s
            fail setup/func/SS: -0.006741 ns (at least 0), u_drain.head_select[29]$_SDFFE_PN0P_/QN to u_line_store.u_data3.u_macro/raddr_in[4]; 2 of 28063 endpoints miss, by 0.01295 ns in all
    figures: period_ns=1 setup_slack_ns=-0.006741 hold_slack_ns=0.002408

That is the state of release 1.0's routed database before its ECO (route-05: setup -7.8 ps on
the same path, hold -1.1 ps, 2 slew pins at SS), which the ECO's rounds then closed. The ECO,
clocks, IR, DRC, LVS and the own checks were not run on it.

Next
====

Taking the rule off the gated trees' roots belongs in the clock-tree stage, so that global
route, timing repair and the ECO all see the wires as they will be routed, with a whole run
after it: signoff's clock slew, skew and slack and the own clock-skew check judge the trees
without the rule, and the 15 threads go in with it. That run has not been made, so release
1.0's flow and figures stand.

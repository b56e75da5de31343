========
route-03
========

The closure run after eco-01: the flow of commit e38440d on the RTL of commit e614b5c, from an
empty build folder. It differs from route-02 in one place: the ECO's repair rounds of
flow/eco.tcl also run on the global-route database, with global-route parasitics, before
detailed routing (the ``grt`` stage of flow/flow.mk), so that the routed block starts with what
eco-01 changed after routing. Detailed routing ran on 14 threads and was stopped after its first
pass; two trials on the routing time followed. Figures
come from the stages' own logs unless a signoff run or an own check is named. Every macro timing
and power figure rests on the typical-only SRAM views and is an estimate.

Synthesis to global route
=========================

The stages up to the flow's own global route gave route-02's figures again wherever they were
compared (same RTL, scripts and thread count): 54.5% utilization at the floorplan, 3,376 hold buffers at the clock tree for
2,974 endpoints, and a global route with 0 overflow, 44.29% of the derated tracks and 701,566 um
of wire. Its timing, from the stage's own report (both corners in one session)::

    cts grt_repaired: max slow wns -3.8 tns -7.1 failing 3 worst u_line_store.u_data3.u_macro/raddr_in[4]
    cts grt_repaired: min slow wns 12.9 tns 0.0 failing 0 worst u_align.mask_bits[85]$_DFFE_PP_/SI
    cts grt_repaired: max fast wns 239.6 tns 0.0 failing 0 worst _82695_/ENA

Wall time from the ORFS logs: synthesis 1 min 24 s, floorplan 1 min 16 s, placement 8 min 11 s,
clock tree 11 min 12 s, global route 22 min 1 s; 44 min in all on 8 threads.

ECO rounds before detailed routing
==================================

The FF round and then the SS round of flow/eco.tcl ran on 5_1_grt.odb, each in a session of its
own with one corner loaded, global-route parasitics and the flow's layer adjustments
(``VSDB_ECO_PARASITICS=global_route``), with the margins of flow/config_route.mk: hold 5 ps, setup
20 ps, and delay buffers on a macro clock pin whose inputs have under 30 ps of setup, up to 40 ps.
Their database replaces 5_1_grt.odb, and detailed routing starts from it. The two rounds took
about five minutes.

The first try stopped in the FF round's hold repair with ``[ERROR EST-0104] inconsistent
parasitics state``: the round removed the unloaded buffers after the global route had been loaded
and repaired inside the incremental global route. The round now removes them before it loads the
global route, and repairs outside the incremental route, which covers only the legalization, as
the flow's own global-route stage does. The second try, on the same database (log lines)::

    eco FF: 19 unloaded buffers removed
    max wns 229.2 tns 0.0 failing 0
    min wns 9.3 tns 0.0 failing 0
    eco FF: 18 nets to route
    eco SS: 0 unloaded buffers removed
    max wns -3.8 tns -7.5 failing 4
    min wns 25.5 tns 0.0 failing 0
    [INFO RSZ-0034] Found 12 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 18 buffers in 11 nets.
    eco: core_clk register mean 484.2 ps
    eco: u_line_store.u_data2.u_macro/rclk setup -3.0 ps at its inputs, clock 417.9 ps, at most 457.7 ps
    eco: u_line_store.u_data2.u_macro/rclk +eco_clock_delay_215318: clock 451.9 ps, inputs setup 26.7 hold 215.5, outputs setup 372.1
    eco: u_line_store.u_data3.u_macro/rclk setup -3.8 ps at its inputs, clock 419.6 ps, at most 458.4 ps
    eco: u_line_store.u_data3.u_macro/rclk +eco_clock_delay_515321: clock 453.6 ps, inputs setup 26.0 hold 215.1, outputs setup 369.3
    eco: 4 delay buffers on macro clock pins
    eco: u_line_store.u_data5.u_macro/rclk 3.2 ps against the register mean, its gate u_line_store.u_data5.u_read_gate.u_icg now ICGx8DC_ASAP7_75t_L, -31.9 ps
    eco: 1 macro clock gates sized up
    [INFO RSZ-0051] Resized 7 instances: 1 up, 0 up match, 0 down, 6 VT
    eco SS: 59 nets to route
    max wns 21.1 tns 0.0 failing 0
    min wns 25.5 tns 0.0 failing 0

- The 19 unloaded buffers are the ones eco-01 found after routing (two tree-balance delay
  buffers and 17 repair buffers whose only load was an observation tap).
- The round found 12 slew misses with both test controls free. The flow's own repair at global
  route holds scan_en and test_mode at 0, and with a control held at a constant its nets carry
  no slew, so that repair never sees them; route-02's 28 slew pins after routing were nearly all
  on those nets (the rest at scan_out[0]'s output buffer). The log does not name the 12 nets.
- The read clocks of u_data2 and u_data3 got two BUFx12 each (a third went past 60% of the room
  before the register mean and was taken out again), which took their read addresses from -3.0
  and -3.8 to +26.7 and +26.0 ps of setup; setup repair then reached +21.1 ps at SS in func.
- u_data5's read clock came 3.2 ps after the register mean; its gate became ICGx8DC and the pin
  31.9 ps before the mean.

Detailed route
==============

Detailed routing ran on 14 threads (``VSDB_ROUTE_CORES``), alone on the machine but for the
trials on the kit's small block in the last section (one or two threads, its first 15 minutes),
and was stopped after its first pass, which took an hour::

    Completing 10% with 0 violations.        elapsed time = 00:01:12
    Completing 20% with 0 violations.        elapsed time = 00:02:48
    Completing 30% with 5670 violations.     elapsed time = 00:05:19
    Completing 40% with 5670 violations.     elapsed time = 00:07:36
    Completing 50% with 5670 violations.     elapsed time = 00:15:49
    Completing 60% with 9184 violations.     elapsed time = 00:18:58
    Completing 70% with 9184 violations.     elapsed time = 00:25:27
    Completing 80% with 12774 violations.    elapsed time = 00:36:40
    Completing 90% with 12774 violations.    elapsed time = 00:43:00
    Completing 100% with 14732 violations.   elapsed time = 01:00:44
    [INFO DRT-0199]   Number of violations = 24458.
    [INFO DRT-0267] cpu time = 11:38:03, elapsed time = 01:00:48, memory = 23911.16 (MB), peak = 27021.32 (MB)

route-02's first pass took 34 min 48 s and about 6 CPU-hours on 12 threads with 23,993 markers;
this one took 11.6 CPU-hours for about as many (M2 end-of-line keep-out 4,212, M2 and M3
rechecks 4,997 and 3,265, M2 shorts 1,093). At that pace the routing would have ended after about
six hours, past the end of the working session, with no time left for signoff on it, so it was
stopped and the machine given to the trials below. The run therefore has no routed database,
and the ECO, signoff and the own checks did not run on it.

Why detailed routing is slow
============================

Placement density. The cells' area per 10 um square of route-03's global-route database, north
edge at the top, west at the left (flow/density.tcl prints it; the empty squares in the top and
bottom rows from x = 60 to 140 um are the line macros and the channels in front of their pins)::

     1   0   0   1   0   0   0   0   0   0   0   0   0   0   1   0
     4   1   3   5   2   5   0   5   1   3   2   2   4   0   2   1
    48  17  16  17  24  19   0   3   1   1   2   1   3   0  37  28
    80  73  74  73  73  36   4  14   6   9   9   7  13   7  57  54
    70  81  76  77  83  87  67  74  77  75  72  66  63  65  74  56
    17  24  61  67  85  88  73  78  78  76  57  55  72  70  55  25
    72  55  52  54  67  87  75  74  73  65  70  76  76  78  76  21
    72  61  58  59  52  76  78  76  74  77  79  82  85  76  74  37
    74  60  67  53  53  67  77  79  76  74  74  77  80  79  74  27
    82  70  64  52  52  51  88  90  82  77  76  73  73  73  73  24
    83  69  57  53  50  66  71  76  69  63  62  55  61  59  74  55
    77  69  64  51  50  20   0  20   5   5   2   1   5   0  59  53
    68  69  78  58  47  11   0   6   2   2   1   1   2   0  53  52
    16  14  14  32  62  13   0   5   2   2   1   1   2   0  49  46

The core is 56% full on average, but the logic between the two macro rows stands at 70 to 90%
in most squares, with 13 to 21 signal pins per um2. The macro rows take the top and bottom
quarters of the die from x = 60 to 140 um, and the channels in front of their pin faces (9 um,
soft blockages) keep logic out of the gaps between them, so the band in the middle holds most of
the cells.

The router's pace. The first pass's tenths, from its progress lines, took 1.2, 1.6, 2.5, 2.3, 8.2,
3.2, 6.5, 11.2, 6.3 and 17.7 minutes: most of the time goes to a few stretches of workers.
eco-01's trial without the grid above M7 saved a quarter of the CPU time and none of the wall
time. Both fit a pass whose wall time is set by a few slow workers, which wait for nothing but
their own search, in the most crowded squares; this reading was not proved here, since the router
reports no time per worker and no trial lowered the crowding.

Threads. A trial repeated the first pass from the same global-route database on 7 threads
(ORFS ``do-5_2_route`` as flow variant trial7, ``DETAILED_ROUTE_END_ITERATION=1``). Minutes per
tenth of the pass, from the progress lines:

.. list-table::
   :header-rows: 1

   * - tenth
     - 14 threads
     - 7 threads
     - ratio
   * - 0-10%
     - 1.2
     - 2.4
     - 2.0
   * - 10-20%
     - 1.6
     - 3.0
     - 1.9
   * - 20-30%
     - 2.5
     - 3.9
     - 1.6
   * - 30-40%
     - 2.3
     - 4.1
     - 1.8
   * - 40-50%
     - 8.2
     - 9.7
     - 1.2
   * - 50-60%
     - 3.2
     - 4.7
     - 1.5
   * - 60-70%
     - 6.5
     - 11.2
     - 1.7
   * - 70-80%
     - 11.2
     - 9.0
     - 0.8
   * - 80-90%
     - 6.3
     - 8.1
     - 1.3
   * - 90-100%
     - 17.7
     - 24.4
     - 1.4

The whole pass took 1 h 20 min 33 s and 9.2 CPU-hours on 7 threads, 1 h 0 min 48 s and 11.6
CPU-hours on 14, with the same 24,458 markers. The quick tenths took 1.5 to 2 times as long on
7 threads as on 14; the slow ones 0.8 to 1.4 times, and one was slower on 14 threads than on 7. So the pass's wall time is set by a few workers that more threads
do not help, which fits the crowded squares above. At 14 threads this machine also spent 11.6
CPU-hours on the pass where route-02's machine spent about 6 on 12, so part of the hour is the
machine's. The fix is to be sought in the crowding of the middle band (the channels in front of
the macro pins, the clock and hold buffers that the tree adds there), judged at global route and
by the first pass's time on 8 threads.

A trial with 5 um channels in place of 9, to spread the band's logic into the gaps between the
macros, stopped at detailed placement: ``DPL-0034 Detailed placement failed on the following 1
instances: u_line_store.u_data6.u_read_gate.u_icg``, a macro clock gate placed in front of its
pin, which the narrower channel no longer holds. It was not taken further in this session.

ECO routing of a few nets
=========================

eco-01 showed that the router of this OpenROAD cannot route only a few nets of a routed block read
from its database. Two more tries, on the kit's small example block (gcd, 431 routed nets, routed
by the stock flow in a scratch folder, 2 threads), with the wires of every third non-clock net
taken off (141 nets):

- Every other routed net made special in the routed database (``setSpecial``) with its guides
  taken off: the router read no shape of a special net's wire (the M2 region query held 241
  shapes, the cells' pins alone) and stopped with ``DRT-0300 Preferred access point is not
  found``. With the wire moved aside and each net's shapes added as special wires
  (``dbSWire``, ``dbSBox``) it routed the 141 nets to 0 markers in four passes, and then crashed
  with a corrupted heap (``malloc_consolidate(): unaligned fastbin chunk``) as it wrote its
  result; with no special shapes at all it crashed the same way.
- The same from a DEF in a scratch session: flow/eco_held.py writes the block's DEF with every
  routed net moved to SPECIALNETS, its segments, patches and vias as special rectangles and vias
  of the same geometry (290 nets, 4,007 shapes), flow/eco_route_held.tcl reads it with the kit's
  LEFs, recreates the guides of the nets to route and routes them, and flow/eco_held.py then
  turns their wiring in the scratch DEF into wire-encoder calls on the real database::

      eco route: 141 nets to route in a scratch block, every other net held
      eco_held: 290 nets held as special nets with 4007 shapes, 151 nets left to route
      eco route: 0 router markers in the scratch block
      eco_held: wiring of 141 nets written

  The 290 held nets kept their wires exactly, and no new segment overlaps another net's. The
  kit's KLayout deck (platforms/asap7/drc/asap7.lydrc) on the GDS of the stock block and of this
  one, after fill, final report and GDS of the stock flow::

      stock block   41 markers: GATE.S.1 22, LIG.S.4-5 2, V1.S.4 3, V2.M3.AUX.2 1, V4.M5.AUX.2 2, V5.M6.AUX.2 2, unnamed 9
      ECO block     48 markers: the same, V1.S.4 4, unnamed 8, and M2.S.6 4, M3.S.6 3

  The seven new ones are corner-to-corner spacings under the deck's 20 nm between a new wire (or
  its patch) and a held one, for example a 5 nm M2 patch of net _218_ 19.7 nm from the corner
  of a clock net's M2 strap. The router's own rule for corners is 18 nm (LEF58_CORNERSPACING), so
  it saw none; in a block routed as a whole it leaves no such corner there, so its checks against
  special shapes are weaker. flow/eco_route.tcl routes the ECO's nets this way; signoff's drc
  judges the result.

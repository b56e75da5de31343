========
route-02
========

The closure run: the flow from synthesis of the RTL of commit e614b5c (capture observation, BIST
start level with a reset, ICGx5 macro port gates) with the physical fixes of commits f5c97e2 to
ec9e2ff, each judged at placement, clock tree or global route before detailed routing started.
Figures come from the stages' own logs unless a single-corner session (``make stage_timing``) or
an own check is named. Every macro timing and power figure rests on the typical-only SRAM views
and is an estimate.

Synthesis and placement
=======================

Synthesis gives 52,577 cells (route-01: 50,979), 13,225 flops (13,166) and 157 clock gates
(144). The 1,598 new cells are the 59 observation flops with their 13 gates and the 853 kit XOR
cells and synthesized trees above them. The floorplan's dead-logic removal took the observation
flops and their trees out on the first trial, since only the chains stitched later read them, so
flow/floorplan_pre.tcl marks them until the scan swap rebuilds them.

The outline is the frozen one (die 158.112 x 132.300 um), so utilization rose: 54.5% at the
floorplan and 56.0% placed (route-01: 52.9% and 54.3%). Placed timing at SS with ideal clocks:
setup +77.9 ps, hold +11.1 ps (route-01: +64.8 and +11.0). 16 chains of 826 to 827 flops.

Repair buffers at placement split 657 of the 1,594 macro input pins that are not tied from their
observation XOR in the first placement, so a stuck wire between the split and the pin would not
be seen in capture. Each XOR input is now paired with its macro pin by bit position after the
floorplan (flow/observe.tcl), and every later stage moves it back onto the net that reaches the
pin::

    observe: 1706 XOR inputs paired with macro pins, 132 of them on another net
    observe: 965 of 1706 taps moved to their macro pin's net          (placement)
    observe: 3 of 1706 taps moved to their macro pin's net            (clock tree)
    observe: 5 of 1706 taps moved to their macro pin's net            (global route)

checks/capture.py on the placed database: 11,292 of 13,225 flops compared in 16 patterns, 1,594
macro input pins observed, 138 tied, 0 not observed, CAPTURE PASS; with the net of
u_line_store.u_data3.u_macro/wdata_in[17] stuck at 0, u_line_store.u_data3.observe[1] differs in
11 of 16 patterns, CAPTURE FAIL.

IR estimate at placement
========================

signoff's ir on route-01 took about 80% of the drop in the spread from the bumps over M8 and M9.
The grid now covers 92% of the die with 0.48 um M8 and M9 straps 0.04 um apart, M7 every 1.8 um
per rail and denser M5 and M6 over the macros (doc/spec.rst, Power grid). ``make ir`` with the
same sources and power as signoff's ir (114.3 mW):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - route-01 grid, route-01 placement
     - 2.33%
     - 2.97%
   * - 2.0 um M8 and M9 straps 0.12 um apart (wide-metal spacing broken)
     - 1.37%
     - 1.90%
   * - 0.48 um M8 and M9 straps, M7 every 2.7 um
     - 1.60%
     - 2.30%
   * - 0.48 um M8 and M9 straps, M7 every 1.8 um (this run)
     - 1.54%
     - 2.17%

The 2.0 um straps gave the least drop but stand 0.12 um apart, where the kit wants 1.0 um beside
straps of 1.0 um and wider on runs over 1.8 um; route-01's 1.6 um straps broke the same rule. The
narrow straps meet it. With the same bump pads, the estimate at placement read within 0.15% of
an analysis of route-01's routed database set up as signoff's ir is (per-instance power, the same
layer resistance and sources).

Clock tree
==========

The tree is balanced before axi_clk is defined, one corner at a time (flow/cts_balance.tcl):
163 leaf clusters over 35 um were split, early register-group branches got delay buffers, the AXI
gate moved to the core-tree tap that brings its registers about 10 ps before the core mean, and
the macro gates stand at their clock pins. Clock buffers and gates got two sites of padding.
checks/clock_skew.tcl on 4_cts (placement estimate):

.. list-table::
   :header-rows: 1

   * - figure
     - route-01 tree (routed, SS)
     - this tree (estimate, SS / FF)
   * - core_clk register skew, limit 100 ps
     - 87.7 ps
     - 79.5 / 47.7 ps
   * - latest macro clock pin against the register mean, limit 0
     - +15.5 ps
     - -5.0 / -3.6 ps
   * - AXI register mean against the core mean
     - about +74 ps
     - -10.2 / -4.2 ps

Hold repair inserted 3,376 buffers (2,974 endpoints); route-01's tree needed 3,073.

Global route
============

The layer adjustments (M2 0.55, M3 0.45, M4 0.30, M5 to M7 0.15, flow/grt_pre.tcl) needed 21
extra iterations to clear overflow, and then 0 overflow, 44.3% of the derated tracks, 701,566 um
(route-01: 34.8% of tracks at the stock 0.25, 646,178 um). The grid takes 27% of M7 now. One
corner a session on 5_1_grt:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
   * - func SS
     - -3.8 ps (4 endpoints, macro read addresses from u_drain.head_select)
     - +25.5 ps
   * - func FF
     - +229.2 ps
     - +9.3 ps
   * - bist FF
     - +229.2 ps
     - +9.3 ps
   * - shift SS
     - +743.0 ps
     - -153.6 ps (44 endpoints)

The shift misses are AXI clears into the ECC counters' D pins. OpenSTA passes no edge through a
clock gate whose test enable is held at 1, so in this session axi_clk has no latency; signoff times
the AXI branch through the gate.

Detailed route
==============

The router ran on 12 threads (VSDB_ROUTE_CORES in flow/config_route.mk), beside CI and record runs
for part of the time. Its first two passes against route-01's::

    route-02  [INFO DRT-0199]   Number of violations = 23993.     iteration 0, 35 min
    route-02  [INFO DRT-0199]   Number of violations = 3286.      iteration 1, 57 min
    route-02  [INFO DRT-0199]   Number of violations = 2546.      iteration 2, 40 min
    route-02  [INFO DRT-0199]   Number of violations = 169.       iteration 3, 36 min
    route-02  [INFO DRT-0199]   Number of violations = 14.        iteration 4, 15 min
    route-02  [INFO DRT-0199]   Number of violations = 3.         iteration 5, 10 min
    route-02  [INFO DRT-0199]   Number of violations = 3.         iteration 6 (guides tiles)
    route-01  [INFO DRT-0199]   Number of violations = 29881.     iteration 0, 33 min (8 threads)
    route-01  [INFO DRT-0199]   Number of violations = 5259.      iteration 1, 47 min
    route-01  [INFO DRT-0199]   Number of violations = 4008.      iteration 2, 41 min
    route-01  [INFO DRT-0199]   Number of violations = 497.       iteration 3, 33 min
    route-01  [INFO DRT-0199]   Number of violations = 120.       iteration 4, 21 min
    route-01  [INFO DRT-0199]   Number of violations = 59.        iteration 5, 16 min
    route-01  [INFO DRT-0199]   Number of violations = 42.        iteration 6 (guides tiles), 27 min

After the first pass the markers were still mostly M2 and M4 end-of-line keep-out and M2 and M3
rechecks (4,143, 1,246, 5,041 and 3,170 of 23,993), after the second 660 M2 and 284 M4
end-of-line keep-out and 283 M3 spacing of 3,286. The layer adjustments cut the markers by a fifth
and then by a third, but the passes took as long as route-01's on more threads: the wire is 7%
longer (582,856 um after the second pass) and the design has 3,200 more cells.

The markers fell faster than in route-01 after the second pass (169 against 497 after the fourth
pass, 3 against 59 after the sixth), which points to the padded clock cells: route-01's last
markers all lay in one cluster of the drain's gates and leaf buffers. The router had run 3 h 26 min
and stood at 3 markers (metal spacing) in its eighth pass when this record was written; route-01
had needed 3 h 38 min of passes to reach the same pass. So the stage is not yet near two hours: the first
three passes take as long as before, because the wire is longer and the machine was shared.

Not run
=======

Detailed routing had not finished when this state was landed, so fill, extraction, GDS, the hold
ECO (make eco), the whole signoff run and the own checks on the final database (make
final-checks) have not run on this design. Every item they judge stays open in signoff/pending
with route-01's routed figure and this run's figure before detailed routing.

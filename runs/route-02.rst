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

The router was started again from the global-route database in the next session, alone on the
machine, and repeated the same passes to the marker (the thread count is pinned), then finished::

    [INFO DRT-0199]   Number of violations = 23993.     iteration 0, 34 min 48 s
    [INFO DRT-0199]   Number of violations = 3286.      iteration 1, 53 min 37 s
    [INFO DRT-0199]   Number of violations = 2546.      iteration 2, 45 min 16 s
    [INFO DRT-0199]   Number of violations = 169.       iteration 3, 35 min 58 s
    [INFO DRT-0199]   Number of violations = 14.        iteration 4, 19 min 43 s
    [INFO DRT-0199]   Number of violations = 3.         iteration 5 (guides tiles), 11 min 38 s
    [INFO DRT-0199]   Number of violations = 3.         iteration 6 (guides tiles), 2 min 44 s
    [INFO DRT-0199]   Number of violations = 9.         iteration 7 (stubborn tiles), 23 min 56 s
    [INFO DRT-0199]   Number of violations = 0.         iteration 8 (guides tiles), 1 min 41 s
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 34:36:47, elapsed time = 03:49:27, memory = 25570.71 (MB), peak = 30513.42 (MB)
    [INFO ANT-0002] Found 0 net violations.

``make route`` took 3 h 53 min from the global-route database to the filled 5_route.odb
(route-01: 4 h 27 min of routing on eight threads). The three markers that held for two passes
were M4 spacing between two clock root nets (double-spacing rule) or a drain net and the M4
supply bars of a line macro at x = 129 to 132 um; the stubborn-tiles pass cleared them. So the
stage is still near four hours, not two: the first four passes take 2 h 50 min, and the
router spends about six CPU-hours a pass there on 12 threads (10.3 threads busy on average in
the first pass). The cause is not found. The markers are not it (pass 1 took 54 min for 3,286
of them); the grid's fixed shapes are a candidate, since the router's region query holds 1.85
million V1 and 1.1 million V7 and V8 shapes of the grid, and a trial with a sparser grid or a
lower utilization has not been run.

Routed database before the ECO
==============================

``signoff run signoff/vsdb.toml -D final=base -j 8 --record`` judged the routed database of the
flow (base/6_final.odb and .gds), since the ECO stage did not finish (next section). Its lines,
in the tool's words where an item failed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  grid         7 of 7 items passed, 178 s
    PASS  lvs          7 of 7 items passed, 203 s
    PASS  parasitics   3 of 3 items passed, 263 s
    OPEN  electrical   10 of 19 items passed, 264 s
            fail slew/func/SS: 28 pins over; worst place11345/A 0.6914 ns (at most 0.32), place11344/A 0.6901 ns (at most 0.32)
            fail slew/func/TT: 10 pins over; worst place11345/A 0.68 ns (at most 0.32), place11344/A 0.6786 ns (at most 0.32)
            fail slew/func/FF: 9 pins over; worst place11345/A 0.678 ns (at most 0.32), place11344/A 0.6765 ns (at most 0.32)
            fail slew/shift/SS: 28 pins over; worst place11345/A 0.6914 ns (at most 0.32), place11344/A 0.6901 ns (at most 0.32)
            fail slew/shift/TT: 10 pins over; worst place11345/A 0.68 ns (at most 0.32), place11344/A 0.6786 ns (at most 0.32)
            fail slew/shift/FF: 9 pins over; worst place11345/A 0.678 ns (at most 0.32), place11344/A 0.6765 ns (at most 0.32)
            fail slew/bist/SS: 28 pins over; worst place11345/A 0.6914 ns (at most 0.32), place11344/A 0.6901 ns (at most 0.32)
            fail slew/bist/TT: 10 pins over; worst place11345/A 0.68 ns (at most 0.32), place11344/A 0.6786 ns (at most 0.32)
            fail slew/bist/FF: 9 pins over; worst place11345/A 0.678 ns (at most 0.32), place11344/A 0.6765 ns (at most 0.32)
    PASS  corners      14 of 14 items passed, 269 s
    OPEN  slack        49 of 51 items passed, 272 s
            fail setup/func/SS: -0.040672 ns (at least 0), u_drain.head_select[29]$_SDFFE_PN0P_/QN to u_line_store.u_data3.u_macro/raddr_in[4]; 9 of 28063 endpoin
            fail setup/bist/SS: -0.1052 ns (at least 0), u_drain.head_select[29]$_SDFFE_PN0P_/QN to u_line_store.u_data1.observe[0]$_DFF_P_/D; 41 of 28189 endpoin
    PASS  crossings    7 of 7 items passed, 339 s
    PASS  power        4 of 4 items passed, 445 s
    PASS  macros       11 of 11 items passed, 691 s
    PASS  bench        16 of 16 items passed, 837 s
    FAIL  ir           2 of 3 items passed, 886 s
            fail pending/*: nothing fails under the pending row vsdb:ir: remove the row
    PASS  drc          3 of 3 items passed, 939 s
    PASS  coverage     3 of 3 items passed, 939 s
    PASS  gatesim      24 of 24 items passed, 974 s
    FAIL  routing      6 of 7 items passed, 1138 s
            fail pending/*: nothing fails under the pending row vsdb:routing: remove the row
    PASS  rtl          6 of 6 items passed, 1152 s
    PASS  mutants      2 of 2 items passed, 1248 s
    PASS  exceptions   3 of 3 items passed, 2009 s
    FAIL  clocks       33 of 34 items passed, 2009 s
            fail pending/*: nothing fails under the pending row vsdb:clocks: remove the row
    PASS  constrained  26 of 26 items passed, 2012 s
    PASS  sdc          30 of 30 items passed, 2014 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vsdb (not signed off): 23 passed; failed: routing, ir, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, r

The own checks on the same database (``make -k final-checks VSDB_FINAL=.../base
VSDB_FINAL_STAGE=``)::

    FOUR-STATE PASS
    flops behind a clock gate: 13080 of 13225, 98.90% (at least 92.00%)
    SLVT cells: 461 of 61052, 0.76% (at most 35.00%)
    NETLIST-COUNTS PASS
    SS     core_clk  registers   13080   8-16    411.1    453.2    510.5    99.4  skew <= 100                        ok
    SS     core_clk  macros         26    6-8    387.2    424.1    454.3    67.1  max - register mean 1.1 <= 0       FAIL
    FF     core_clk  registers   13080   8-16    242.0    268.1    313.8    71.8  skew <= 100                        ok
    FF     core_clk  macros         26    6-8    228.9    255.4    269.2    40.3  max - register mean 1.1 <= 0       FAIL
    SS core_clk registers: earliest u_ecc.capture_data[206]$_DFFE_PP_/CLK, latest u_window.entry_tag[0][47]$_DFFE_PP_/CLK
    SS core_clk macros: earliest u_line_store.u_data1.u_macro/wclk, latest u_line_store.u_data5.u_macro/wclk
    FF core_clk registers: earliest u_sequencer.release_table[3][21]$_DFFE_PP_/CLK, latest u_drain.fifo[0][479]$_DFFE_PP_/CLK
    FF core_clk macros: earliest u_line_store.u_data1.u_macro/wclk, latest u_line_store.u_data5.u_macro/wclk
    FAIL: SS: core_clk macro clock pin u_line_store.u_data5.u_macro/wclk 1.1 ps after the register mean, over 0 ps
    FAIL: FF: core_clk macro clock pin u_line_store.u_data5.u_macro/wclk 1.1 ps after the register mean, over 0 ps
    CLOCK-SKEW FAIL
    SCAN-SHIFT PASS
    macro input pins: 1732, 1594 observed, 138 tied, 0 not observed
    compared: 11292 of 13225 flops in 16 patterns, 180672 values, 26831 (14.9%) changed by the capture
    CAPTURE PASS
    SRAM-ENABLES PASS
    good: MBIST_STATUS 0000 before the start, 0001 0002 in 2 polls, 0002 at the last read; done 1, no fail flag
    faulty: MBIST_STATUS 0000 before the start, 0101 0102 in 2 polls, 0102 at the last read; done 1, FAIL u_line_store.u_data3.u_macro
    faulty: macros accessed from 25 to 412 cycles after Update-DR, 388 cycles; reads 160 160 160 320 320 320 320 320 320 320 320 320 320, writes 160 160 1
    BIST PASS
    idle           2.589                6.5%  15%                        1.676                 4.264
    partial       11.619               29.3%  40%                       15.245                26.864
    full          39.597              100.0%  reference                 51.913                91.510
    idle            0.811        0.945        0.832        2.589        31.3%        0.777        30.0%        1.676       29.500
    partial         3.629        4.152        3.837       11.619        31.2%        0.794         6.8%       15.245       29.500
    full            9.259       14.933       15.405       39.597        23.4%        2.881         7.3%       51.913       29.500
    full: 19 cell outputs drive nets without parasitics, delaybuf_39_core_clk/Y, delaybuf_40_core_clk/Y, place10106/Y
    POWER FAIL

ECO
===

``make eco`` ran its FF round on the routed database: FF setup +234.7 ps, hold 0.0 ps before the
round; 20 hold buffers for the 5 ps margin, 40 nets to route. The SS round read setup -40.7 ps
(9 endpoints, all u_drain.head_select into line-macro read addresses) and hold +26.3 ps;
repair_design found 21 slew misses (11 buffers on 19 nets, 5 cells resized), and the setup repair
resized 8 cells (6 to SLVT) and added 1 buffer, with "makeBufferedNet failed" on the
head_select drivers. Its detailed routing then stood at 1,538,116 markers at 60% of the first pass
and 33 GB, and was stopped: the routed block keeps every net's guides, so the router began routing
all 62,341 nets again over their own wires. flow/eco.tcl now clears the guides of every net that
keeps its wires before the router starts.

A trial of the SS round with that change, run by hand from the FF round's database on 6 threads
(the stage pins 12), read 2,620 guides in place of 689,238 and had 0 markers at 20% of its first
pass, but the pass went over the whole die at the pace of a full routing pass (12 min for 20%, 24
GB), so it was stopped for time. A routing round of the ECO therefore costs about one full router
pass on this block. The FF round also removes from now on the 19 buffers whose outputs drive
nothing (tree-balance delay buffers delaybuf_39 and delaybuf_40 and 17 repair buffers whose only
load was an observation tap before the taps moved back to the macro pins); checks/power.py fails
on them. A dry run of that step on the routed database found exactly those 19, and left the tree
builder's 865 clkload dummy loads alone.

Causes of what is left, read from the paths:

- Setup in func (-40.7 ps): u_drain.head_select drives 13 loads through a BUFx3 (130 ps slew),
  then a chain of six repair buffers to the south row's read addresses; the launch flop is
  clocked 454 ps after the source at SS and the u_data3 read clock 339 ps (early arrival). The
  ECO's setup repair found no buffering (makeBufferedNet failed on the head_select drivers).
- Setup in bist (-105.2 ps): bist holds test_mode at 1, which clocks the capture observation
  flops, so the same head_select paths continue through the macro-input XOR trees into them at
  the functional period. The observation flops are read only through the chains after a capture;
  whether capture is timed at speed, and so whether this path needs a fix or an exception with a
  proof, is not settled in doc/spec.rst.
- Slew (28 pins at SS): scan_en's input buffer stands at the north-east corner and drives four
  repair buffers and an inverter 100 um away (0.691 ns); the rest are test_mode's nets into the
  observation gates and scan_out[0]'s output buffer. The flow's repair ran on placement estimates
  and global route does no repair (SKIP_INCREMENTAL_REPAIR); the ECO's SS round repairs them.
- Macro clock (1.1 ps): u_data5's write clock lands 1.1 ps after the register mean at SS and FF;
  register skew is 99.4 ps at SS, a hair under the limit.

Hand-off views
==============

``make handoff VSDB_HANDOFF_STAGE= VSDB_FINAL=.../base`` built every view from the routed database
before the ECO (about 25 minutes) and checks/handoff.py read them back. Its first reading failed
on scan_out[15], whose chain ends on a capture observation flop (u_line_store.u_data7.observe[4]):
the flop's gate is off while test_mode is 0, so the func models give the port no clock-to-output
arc. The check now exempts a scan_out port whose chain ends on an observation flop, and still fails
when the chain description names another last flop. Its lines (the LEF's three lines joined
into one, and the SS table of the three corners)::

    chains ending on an observation flop: ['scan_out[15]']
    LEF: 2840 signal pins, 0 off their edge, layer or span; VDD: 75 M9 shapes under 5 bumps; VSS: 60 M9 shapes under 4 bumps
    scan chains: 16 chains of 826 to 827 flops, 13225 flops, 2 lockup latches
      timing SS, func: worst slack (ps) of the flat netlist with SPEF and of the Liberty view,
      and the largest difference at any port of the interface (tolerance 0.5 ps)
      interface        ports  setup flat    model max diff  hold flat    model max diff  worst setup port
      commit in          137       73.65    73.65     0.00       67.08    67.08     0.00  cmt_valid
      commit out           2      211.87   211.87     0.00      175.54   175.54     0.00  cmt_empty
      VRF request out      8      371.57   371.57     0.00      131.43   131.43     0.00  vrf_req_id[3]
      VRF data in        576      250.38   250.38     0.00       48.51    48.51     0.00  vrf_rsp_data[258]
      freelist out        73      172.32   172.32     0.00      114.26   114.26     0.00  fl_vreg[26]
      drain out          691      333.86   333.86     0.00      101.52   101.52     0.00  drn_valid
      drn_ready in         1       85.81    85.81     0.00       31.23    31.23     0.00  drn_ready
      AXI in              38      742.97   742.97     0.00       11.55    11.55     0.00  axi_awaddr[0]
      AXI out             31      985.15   985.15     0.00      102.27   102.27     0.00  axi_rdata[27]
      axi_aclken in        1      288.42   288.42     0.00      161.56   161.56     0.00  axi_aclken
      return bus in      601       84.36    84.36     0.00       29.92    29.92     0.00  lrb_in_valid
      return bus out     601      230.85   230.85     0.00      111.17   111.17     0.00  lrb_out_data[31]
      core_rst_n in        1       37.73    37.73     0.00       89.91    89.91     0.00  core_rst_n
      JTAG in              3    11786.41 11786.41     0.00       23.10    23.10     0.00  jtag_trst_n
      JTAG out             1     1727.98  1727.98     0.00    10187.24 10187.24     0.00  jtag_tdo
      scan in             16      253.37   253.37     0.00       10.98    10.98     0.00  scan_in[14]
      scan out            16      269.03   269.03     0.00      124.65   124.65     0.00  scan_out[0]
    largest difference between model and flat slack: 0.00 ps (tolerance 0.5 ps), 1.19 ps at outputs loaded with 25 fF (tolerance 5.0 ps)
    HANDOFF PASS

At FF the AXI inputs read -3.8 ps of hold with the hand-off constraints, which leave out the input
driver's delay; signoff's timing of the block, with the driver, has hold met there. The views are
not committed; they are rebuilt by ``make handoff`` from the final database.

Closure table
=============

Figures of signoff's run on the routed database before the ECO against route-01's routed
database; the IR, power and every macro path are estimates (typical-only SRAM views).

.. list-table::
   :header-rows: 1

   * - class
     - route-01 (commit 6230490)
     - route-02 routed, before the ECO
   * - setup func / bist / shift at SS
     - +1.6 / +1.6 / +739.1 ps
     - -40.7 / -105.2 / +732.1 ps
   * - setup func at TT / FF
     - +149.3 / +216.9 ps
     - +181.0 / +249.0 ps
   * - hold func at SS / TT / FF
     - -59.6 / -37.5 / -27.6 ps
     - +18.2 / +12.5 / +0.011 ps
   * - hold shift at SS / FF
     - -357.8 / -228.2 ps
     - +18.2 / +6.8 ps
   * - slew over 0.32 ns at SS
     - 53 pins, worst 0.436 ns (ICGx1 macro gate)
     - 28 pins, worst 0.691 ns (scan_en repair buffers)
   * - clock-pin slew at TT (limit 60 ps)
     - 68.4 ps on 10 pins
     - 42.6 ps, passes
   * - core_clk register skew at SS (own check)
     - 87.7 ps
     - 99.4 ps
   * - latest macro clock pin against the register mean at SS
     - +15.5 ps
     - +1.1 ps (u_data5 write clock)
   * - AXI register mean against the core mean at SS
     - about +74 ps
     - -17.3 ps
   * - IR drop VDD / VSS (limit 2.4%)
     - 2.57% / 2.90%
     - 1.68% / 2.23% (118.7 mW)
   * - router markers, passes, time
     - 0, 10 passes, 4 h 27 min on 8 threads
     - 0, 9 passes, 3 h 49 min on 12 threads
   * - DRC, LVS, equivalence, gate-level bench, crossings
     - pass
     - pass
   * - standard cells, utilization
     - 57,852, 58.1%
     - 61,052, 60.3%
   * - wire, vias
     - 546,445 um, 677,617
     - 582,706 um, 685,250


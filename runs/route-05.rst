========
route-05
========

The first routed database of the RTL of commit e614b5c since route-02, and the first final
database from the hold ECO: the flow of this record's commit, from an empty build folder on 8
threads (14 for detailed routing), with the router running its whole schedule in ``route_a``.
Timing, power and IR figures through a macro rest on the kit's typical-only SRAM views and are
estimates.

Detailed routing
================

A try of the second routing stage that went on with the router's schedule from its third pass,
in the router's single-step mode on route-04's route_a database, stopped after pin access with an
assertion in ``drt::FlexDR::initDR_mergeBoundaryPin``: the mode's first step is the router's
iteration 0, which draws its boundary pins from the guides, and the schedule's third pass has an
offset of -5. Its log went with that machine. ``route_a`` now runs the router's whole schedule
(``VSDB_ROUTE_A_PASSES`` 64 in flow/config_drt.mk), and ``route`` only fills when route_a leaves
no marker.

This run was made on a new machine, where every pass of the router took about 40% of its time on
route-04's machine, with the same markers. From the flow log (build/flow/logs/.../5_2_route.log)::

    pin access   cpu time = 00:22:30, elapsed time = 00:02:37
    [INFO DRT-0199]   Number of violations = 24401.   cpu time = 03:21:39, elapsed time = 00:18:13
    [INFO DRT-0199]   Number of violations = 3512.    cpu time = 05:06:38, elapsed time = 00:28:22
    [INFO DRT-0199]   Number of violations = 2593.    cpu time = 04:19:18, elapsed time = 00:24:05
    [INFO DRT-0199]   Number of violations = 157.     cpu time = 02:53:21, elapsed time = 00:19:21
    [INFO DRT-0199]   Number of violations = 43.      cpu time = 00:41:04, elapsed time = 00:11:01
    [INFO DRT-0199]   Number of violations = 11.      cpu time = 00:16:02, elapsed time = 00:16:01
    [INFO DRT-0199]   Number of violations = 5.       cpu time = 00:07:07, elapsed time = 00:07:06
    [INFO DRT-0199]   Number of violations = 0.       cpu time = 00:06:11, elapsed time = 00:06:10
    [INFO DRT-0267] cpu time = 16:51:24, elapsed time = 02:10:24, memory = 16816.13 (MB), peak = 21717.42 (MB)
    Elapsed time: 2:13:48

Passes 0 and 1 gave route-04's counts exactly (24,401 and 3,512). The three guide-tile passes at
the end (5 to 7) ran on one thread for 29 minutes: each repaired a few markers in one worker, and
the worker's time, not the marker count, set the pass time. Detailed routing took 2 h 14 min
against the two hours asked. Synthesis to the ECO's rounds at global route took 24 min, and fill,
the final report and the GDS 2 min. The global-route rounds gave route-04's figures::

    eco SS: 59 nets to route
    max wns 21.1 tns 0.0 failing 0
    min wns 25.5 tns 0.0 failing 0

Routed database before the ECO
==============================

``signoff run signoff/vsdb.toml -D final=base -j 8 --out build/signoff-base``::

    OPEN  electrical   16 of 19 items passed, 210 s
            fail slew/func/SS: 2 pins over; worst _78574_/A3 0.3269 ns (at most 0.32), _73349_/B 0.3268 ns (at most 0.32)
    OPEN  slack        46 of 51 items passed, 221 s
            fail setup/func/SS: -0.007755 ns (at least 0), u_drain.head_select[29]$_SDFFE_PN0P_/QN to u_line_store.u_data3.u_macro/raddr_in[4]; 2 of 28063 endpoints miss, by 0.01499 ns in all
            fail hold/func/FF: -0.001142 ns (at least 0), u_align.cb_line_addr[37]$_DFFE_PP_/QN to u_window.entry_tag[2][37]$_DFFE_PP_/D; 2 of 28046 endpoints miss, by 0.001893 ns in all
    PASS  ir           2 of 2 items passed, 872 s
    PASS  clocks       33 of 33 items passed, 1790 s
    SIGNOFF FAIL vsdb (not signed off): 26 passed; failed: record; open: slack, electrical

Every other check passed (DRC, LVS, routing, equivalence, gate-level bench, crossings, IR, clock
slew). The record check failed only because runs/signoff.csv held route-02's figures. From the
read-address paths of the line macros the routed block lost 28.9 ps of setup against global route
(+21.1 to -7.8 ps), against 37 ps on route-02.

ECO
===

The ECO's rounds read the routed block at FF (hold -1.1 ps, 2 endpoints; 16 hold buffers) and at
SS (setup -7.8 ps, 2 endpoints; 7 slew buffers on 11 nets, two clock delay buffers tried on the
read clocks of u_data2 and u_data3 and taken out again, three macro clock gates sized to
ICGx8DC, 1 buffer and 3 cells changed in threshold voltage by the setup repair), and 68 nets
were left to route. Two faults showed on its first final database, and both were fixed in the
scripts:

- Every wire of the block had changed. extract_parasitics rewrites the wires of the database
  that it reads (net _00000_ went from 271 wire codes to 54; the flow's own final report extracts
  after it writes its database, so it never showed), and the repair rounds extracted in the
  session that wrote their database. signoff then read 23,845 router markers (3,711 M3 corner
  spacings and 2,579 on M4 among them), 14,672 V1 enclosures in the kit's deck and 17 wires
  missing from the GDS. The rounds now extract in a session of their own (flow/extract.tcl) and
  read the SPEF.
- LVS found two shorts, net9099 into u_data0's read clock gate and net10129 onto its write
  gate's output: the gates sized to ICGx8DC, whose pins and obstructions lie on M2, now lay under
  those nets' wires, which the scratch block held as fixed. The routing round now writes the M1,
  V1 and M2 shapes of every cell on a changed net, and routes again every held net whose wires
  touch one of another net's shapes, with guides by hand. Routed that way, 13 markers stood for
  twelve passes between changed nets and two held nets (net9808, _15581_) beside the new pin
  access; the round then routes the held nets that such markers name, in a new scratch block, up
  to three times.

The routing round on this run::

    eco_held: 62091 nets held as special nets with 1345692 shapes, 246 nets left to route, 2 of them for touching a changed cell
    eco route: round 1, 70 nets to route in a scratch block, every other net held
    eco route: 13 router markers in the scratch block
    eco route: held nets named by markers, routed again: _15581_ net9808
    eco route: round 2, 72 nets to route in a scratch block, every other net held
    eco route: 0 router markers in the scratch block
    eco_held: wiring of 72 nets written
    eco fill: 14 fill and decap cells

Final database
==============

``signoff run signoff/vsdb.toml -j 8 --record`` on the ECO's database (flow variant eco), with
the pending list of the previous commit::

    PASS  lvs          7 of 7 items passed, 134 s
    FAIL  electrical   19 of 20 items passed, 337 s
            fail pending/*: nothing fails under the pending row vsdb:electrical: remove the row
    FAIL  slack        51 of 52 items passed, 340 s
            fail pending/*: nothing fails under the pending row vsdb:slack: remove the row
    PASS  ir           2 of 2 items passed, 585 s
    FAIL  routing      5 of 7 items passed, 590 s
            fail rules/Corner_Spacing/M2: 13 in .../routing/violations.txt: _00246_ and net11081 at 121.817 61.965 um, _03684_ and net15300 at 92.797 90.927 um, _15581_ and _32181_ at 88.620 74.925 um and 10 more
            fail rules/Corner_Spacing/M3: 30 in .../routing/violations.txt: _00246_ and _00248_ at 120.015 62.538 um, _01797_ and net15316 at 89.019 81.403 um, _03697_ and net15316 at 92.439 85.963 um and 27 more
    FAIL  drc          3 of 5 items passed, 603 s
            fail rule/M2.S.6: 8 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (121.82, 61.97) in vsdb, (89.53, 81.67) in vsdb, (91.54, 84.91) in vsdb and 5 more; stock blocks have none
            fail rule/M3.S.6: 14 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (120.02, 62.54) in vsdb, (89.02, 81.40) in vsdb, (95.82, 77.93) in vsdb and 11 more; stock blocks have none
    PASS  clocks       33 of 33 items passed, 1736 s
    SIGNOFF FAIL vsdb (not signed off): 24 passed; failed: routing, drc, slack, electrical

Slack and electrical failed only on their pending rows, which are now removed, so every check
but routing and drc passes on the final database. Every corner spacing lies between a net of the
routing round (net15316, net15300 and the nets of the resized gates) and a held wire. The
scratch block holds the unchanged wires as special shapes, and its router reported no marker
against them, so it does not count corner spacing to a held shape. The routed database before
the ECO has none, and the ECO's first database, with every wire rewritten, had thousands. These
43 stand open in signoff/pending (vsdb:routing, vsdb:drc).

The own checks (``make -k final-checks``) pass on the final database::

    FOUR-STATE PASS
    SCAN-SHIFT PASS
    flops behind a clock gate: 13080 of 13225, 98.90% (at least 92.00%)
    SLVT cells: 469 of 61080, 0.77% (at most 35.00%)
    NETLIST-COUNTS PASS
    SS     core_clk  registers   13080   8-16    412.2    454.1    509.2    97.0  skew <= 100                        ok
    SS     core_clk  macros         26    6-8    389.0    424.7    442.8    53.8  max - register mean -11.3 <= 0     ok
    SS     axi_clk   registers      56  12-13    433.6    436.7    439.0     5.4  skew <= 100                        ok
    FF     core_clk  registers   13080   8-16    242.7    268.8    315.0    72.3  skew <= 100                        ok
    FF     core_clk  macros         26    6-8    230.4    256.1    264.3    33.9  max - register mean -4.5 <= 0      ok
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
    OBSERVE-LOADS PASS

``make handoff`` built every view from the final database and checks/handoff.py read them back
(HANDOFF PASS; largest difference between the Liberty model and the flat netlist 0.00 ps, 1.12
ps at outputs loaded with 25 fF, against tolerances of 0.5 and 5.0 ps).

Closure table
=============

Signoff's figures and the own checks; IR, power and every macro path are estimates.

.. list-table::
   :header-rows: 1

   * - class
     - route-02 routed, before its ECO
     - route-05 routed, before the ECO
     - route-05 final (after the ECO)
   * - setup func / bist / shift at SS
     - -40.7 / -105.2 / +732.1 ps
     - -7.8 / -7.8 / +737.2 ps
     - +12.4 / +12.4 / +737.3 ps
   * - hold func at SS / TT / FF
     - +18.2 / +12.5 / +0.011 ps
     - +16.0 / +7.5 / -1.1 ps
     - +18.1 / +12.0 / +4.4 ps
   * - hold shift / bist at FF
     - +6.8 ps / not recorded
     - -1.1 / -1.1 ps
     - +6.1 / +5.2 ps
   * - slew over 0.32 ns at SS
     - 28 pins, worst 0.691 ns
     - 2 pins, worst 0.327 ns
     - none, worst 0.318 ns
   * - clock-pin slew at TT (limit 60 ps)
     - 42.6 ps
     - 43.3 ps
     - 43.2 ps
   * - core_clk register skew at SS (own check)
     - 99.4 ps
     - not run
     - 97.0 ps
   * - latest macro clock pin against the register mean at SS
     - +1.1 ps (fails)
     - not run
     - -11.3 ps
   * - IR drop VDD / VSS (limit 2.4%)
     - 1.68% / 2.23% (118.7 mW)
     - 1.69% / 2.27% (118.7 mW)
     - 1.69% / 2.27% (118.7 mW)
   * - router markers, passes, time
     - 0, 9 passes, 3 h 49 min on 12 threads
     - 0, 8 passes, 2 h 14 min on 14 threads
     - 43 corner spacings (signoff routing)
   * - DRC, LVS
     - pass
     - pass
     - DRC 22 corner spacings, LVS pass
   * - equivalence, gate-level bench, crossings
     - pass
     - pass
     - pass
   * - standard cells, utilization
     - 61,052, 60.3%
     - 61,056, 60.28%
     - 61,080, 60.30%
   * - wire, vias
     - 582,706 um, 685,250
     - 582,428 um, 685,871
     - 582,336 um, 686,328

Open
====

- The 43 corner spacings of the ECO's routing round. The round routes in a scratch block whose
  router does not see them, so a fix either checks the copied wires in the block itself and
  routes the nets it names again, or gives the held wires a halo that the scratch router keeps
  clear of. The routed database before the ECO is clean but misses setup, hold and slew by a few
  picoseconds.
- Detailed routing took 2 h 14 min, over the two hours asked; the guide-tile passes at the end
  ran one worker each. The hot spot of route-04 (the drain's clock gates with their trees' roots)
  is unchanged.
- Release 1.0 (``make signoff`` from a clean checkout) had not been made. It was made later from
  commit 9d945e0 (runs/release-1.0.rst).

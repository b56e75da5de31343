====
Runs
====

Each row is a run of the flow from a committed state of the repository. Placement timing is at
the SS corner with the functional constraints as committed (5% OCV, 10% on the macros, 30 ps
setup and 8 ps hold uncertainty), ideal clocks and placement parasitics, from ``make timing``.
Clock-tree timing is with the built tree and placement parasitics, and route-01's is signoff's, with extracted parasitics. Area is the
core area. Runs that decided something have a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and scripts
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - core area (um2)
     - cells
   * - place-01
     - stub top with the real ports and macros
     - placement, IR estimate
     - not timed
     - not timed
     - not timed
     - no global route
     - no route
     - not recorded
     - stub
   * - place-04
     - eight-line window
     - placement
     - +7.9
     - 0
     - not recorded
     - no global route
     - no route
     - not recorded
     - 53,409 synthesized
   * - place-06
     - four-line window, commit "Window of four lines"
     - placement, IR estimate
     - +35.4
     - 0
     - +11.1
     - no global route
     - no route
     - 20,303
     - 50,804 synthesized, 56,982 placed instances
   * - cts-01
     - place-06 and flow/cts_post.tcl
     - clock tree, stopped in repair
     - -276 (shift paths at 1 GHz)
     - not recorded
     - not recorded
     - no global route
     - no route
     - 20,303
     - stopped
   * - cts-02
     - place-06 and the clock-tree scripts of flow/
     - clock tree
     - -257
     - -412
     - -26.9 at FF, -4.5 at SS
     - no global route
     - no route
     - 20,303
     - 11,255 hold buffers added
   * - cts-03a
     - commit 76afcc4 (reset and commit input registered)
     - clock tree, stopped at the hold buffer cap
     - -42.2 before repair
     - -85.8 before repair
     - -35.3 after 7,221 buffers
     - no global route
     - no route
     - 20,296
     - 50,979 synthesized
   * - cts-03c
     - commit 6230490 (ECC status on the free clock, chains gate by gate)
     - clock tree
     - -13.3 (SS alone)
     - -28.6
     - -54.9 at SS, -53.3 at FF (AXI and TAP paths, vrf_rsp_data at FF)
     - no global route
     - no route
     - 20,296
     - 3,073 hold buffers added
   * - grt-01
     - commit 6230490
     - global route
     - -6.7 (SS alone)
     - -12.9
     - -46.7 at SS, -30.6 at FF, all on axi_clk
     - 0
     - no route
     - 20,296
     - 184 hold buffers added
   * - route-01
     - commit 6230490
     - detailed route, GDS, whole signoff run
     - +1.6 (signoff, SS)
     - 0
     - -59.6 at SS, -27.6 at FF (func); -357.8 at SS (shift)
     - 0
     - 0 router markers, DRC pass
     - 20,296
     - 57,852 standard cells, 546 mm of wire

   * - place-07
     - RTL of commit e614b5c, flow of commit ec9e2ff (frozen outline, new grid, observation taps)
     - placement, IR estimate
     - +77.9
     - 0
     - +11.1
     - no global route
     - no route
     - 20,296
     - 52,577 synthesized, 59,089 placed instances
   * - cts-04
     - as place-07
     - clock tree
     - +15.6 (both corners in one session)
     - 0
     - +16.1 at SS; FF judged one corner a session at global route
     - no global route
     - no route
     - 20,296
     - 3,376 hold buffers added
   * - grt-02
     - as place-07
     - global route
     - -3.8 (SS alone)
     - -7.5
     - +25.5 at SS, +9.3 at FF (func, one corner a session)
     - 0
     - no route
     - 20,296
     - 61,052 standard cells
   * - route-02
     - as place-07
     - detailed route, fill, GDS and a whole signoff run on the routed database (the ECO did not finish)
     - -40.7 func, -105.2 bist (SS, signoff)
     - -116.2 func (9 endpoints)
     - +0.011 at FF, met in every mode and corner
     - 0
     - 0 router markers after nine passes (3 h 49 min); DRC and LVS pass
     - 20,296
     - 61,052 standard cells, 60.3%

   * - eco-01
     - route-02's routed database, ECO of commit 3eb2e30
     - repair rounds, then the whole block routed again to 0 markers in 8 passes (3 h 44 min); the fill step failed, so no final database
     - +12.5 func at SS in the SS round, before routing (estimate)
     - 0 in the SS round
     - met at FF with the 5 ps margin in the FF round
     - 0
     - 0 router markers; not written
     - 20,296
     - 20 hold buffers, 11 slew buffers, 4 clock delay buffers, 2 gates to ICGx8DC, 19 unloaded buffers removed

   * - route-03
     - RTL of e614b5c, flow of commit e38440d (the ECO's rounds on the global-route database)
     - global route and the ECO rounds; detailed routing stopped after its first pass (1 h 1 min on 14 threads, 24,458 markers)
     - +21.1 func at SS after the rounds (global-route parasitics, estimate)
     - 0 after the rounds (estimate)
     - +9.3 at FF, +25.5 at SS (estimate)
     - 0
     - not routed
     - 20,296
     - as route-02, then 19 unloaded buffers removed, 18 slew buffers, 4 clock delay buffers, 1 gate to ICGx8DC

   * - route-04
     - RTL of e614b5c, flow of commit 2e434ae (grid above M7 off while routing, one rail via every 0.54 um, routing in two stages)
     - global route and the ECO rounds as route-03; the router's first two passes (route_a, 2 h 4 min on 14 threads, 3,512 markers); the second stage's incremental step was stopped at 90% after 55 min, so no routed database
     - +21.1 func at SS after the rounds (global-route parasitics, estimate)
     - 0 after the rounds (estimate)
     - +9.3 at FF, +25.5 at SS (estimate)
     - 0
     - 3,512 router markers after two passes
     - 20,296
     - as route-03

   * - route-05
     - RTL of e614b5c, flow of commit 20bc1e9 (route_a runs the router's whole schedule), ECO of
       commit 2d58d29
     - detailed route (0 markers after 8 passes, 2 h 14 min on 14 threads), the ECO, GDS, a whole
       signoff run and the own checks on the final database
     - +12.4 func and bist at SS after the ECO (signoff); -7.8 before it
     - 0 after the ECO
     - +4.4 at FF after the ECO, met in every mode and corner; -1.1 at FF before it
     - 0
     - 0 router markers before the ECO; 43 corner spacings after it (routing), 22 in the kit's deck
     - 20,296
     - 61,080 standard cells after the ECO

   * - eco-02
     - route-05's database after the ECO's repair rounds; routing-round variants not committed
     - the ECO's routing round only, three variants (in place with held nets don't-touch; checked
       in the block with obstructions at the markers; checked with the held nets of each marker
       routed again)
     - as route-05
     - as route-05
     - as route-05
     - 0
     - see runs/eco-02.rst
     - 20,296
     - as route-05

   * - release-1.0 (first run)
     - clean clone of commit d992665, ``make signoff``
     - detailed routing killed by the kernel's out-of-memory killer in its seventh pass, after 2 h 44
       min; route-05's marker counts in every pass up to then
     - +21.1 func at SS after the global-route rounds (estimate)
     - 0 after the rounds (estimate)
     - +25.5 at SS after the rounds (estimate)
     - 0
     - 5 router markers after seven passes (route-05: 5)
     - 20,296
     - as route-05

   * - eco-03
     - route-05's build, the ECO's routing round with the patch of flow/eco_patch.tcl
     - the ECO (routing round on 4 threads), GDS, signoff routing and drc
     - not run
     - not run
     - not run
     - 0
     - 0 corner spacings (route-05: 43); routing and drc pass
     - 20,296
     - as route-05

   * - release-1.0
     - clean clone of commit 9d945e0, ``make signoff``
     - the whole flow, the hold ECO with the line-end patch, GDS, the whole signoff run (SIGNOFF
       PASS), the own checks and the hand-off views; detailed routing 2 h 25 min on 14 threads
     - +12.4 func and bist at SS (signoff)
     - 0
     - +4.4 at FF, met in every mode and corner
     - 0
     - 0 (signoff routing and drc)
     - 20,296
     - 52,577 synthesized, 61,080 standard cells

   * - route-06
     - flow of commit e65ddb6 (register-group gates copied by region, 15 routing threads) on
       release 1.0's placement
     - clock tree, global route with the ECO's rounds, two passes of detailed routing, then
       stopped; reverted in af89197
     - +26.1 at SS after the global-route rounds (estimate)
     - 0 after the rounds (estimate)
     - +5.7 at SS, +9.4 at FF after the rounds (estimate)
     - 0
     - 4,524 router markers after two passes (release 1.0: 3,512)
     - 20,296
     - 205 gate copies added; not counted further

   * - route-06 trials
     - release 1.0's global-route database, router on 15 threads, the flow's routing hooks, and
       in the second trial the tree rule off the roots below register-group gates
     - two passes of detailed routing each; a third trial ran the whole schedule without the rule,
       fill and the final report, then signoff's slack and electrical without the ECO
     - -6.7 func at SS, third trial before any ECO (signoff)
     - not recorded
     - +2.4, third trial before any ECO (signoff)
     - 0
     - 3,512 and 2,539 router markers after two passes; 0 after the whole schedule without the
       rule (43 min)
     - 20,296
     - as release 1.0

   * - route-07
     - flow of commit 2b96062 (tree rule off the 115 gated roots, 15 routing threads) from release
       1.0's clock tree; ECO skew round of 89976b1 tried after it
     - signoff run and the own checks on the final database; the ECO tried again with the skew
       round, build lost before its end
     - +7.6 func and bist at SS (signoff)
     - 0
     - +5.0 at FF, met in every mode and corner; own clock-skew check 103.9 ps against 100
     - 0
     - 0 (signoff routing and drc); detailed routing 43 min on 15 threads
     - 20,296
     - as release 1.0

   * - release-1.1
     - commit 48dd918 (tree rule off the gated roots, 15 routing threads, the ECO's skew round),
       empty build folder
     - signoff run (SIGNOFF PASS), the own checks and the hand-off views on the final database;
       detailed routing 1 h 39 min on 15 threads on a machine half as fast
     - +7.7 func and bist at SS (signoff)
     - 0
     - +4.0 at FF, met in every mode and corner; own clock-skew check 95.1 ps
     - 0
     - 0 (signoff routing and drc)
     - 20,296
     - 52,577 synthesized, 61,067 standard cells
   * - release-1.2
     - commit 834a8ae (port flops in their gates' enables, first next-page beat only) to the routed
       database, ECO of commit 0a0d05a (escaped names in the line-end patch, clock-pin slew
       round), empty build folder
     - signoff run (SIGNOFF PASS, after a first ECO that stopped and a signoff run that failed
       the clock-pin slew at TT), the own checks and the hand-off views on the final database;
       detailed routing 47 min on 15 threads
     - +25.5 func and bist at SS (signoff)
     - 0
     - +5.6 at FF, met in every mode and corner; own clock-skew check 82.9 ps
     - 0
     - 0 (signoff routing and drc)
     - 20,296
     - 52,582 synthesized, 60,488 standard cells

Records:

- ``place-01.rst``: grid and IR estimate sized on the stub
- ``place-04.rst``: first placement of the full RTL
- ``place-06.rst``: the four-line window, floorplan and scan checks, early sign-off
- ``cts-01.rst``: first trial of the clock tree stage
- ``cts-02.rst``: the clock tree stage with its own settings, not yet closed
- ``cts-03.rst``: the clock tree and global route after the RTL changes of cts-02 (runs cts-03a to c and grt-01)
- ``route-01.rst``: detailed routing, GDS and the first whole signoff run
- ``bench-01.rst``: bench, coverage and mutants
- ``route-05.rst``: the router's whole schedule in one stage, the ECO's two routing faults, and
  the whole signoff run on the final database
- ``power.rst``: standard-cell power at the three loads, with the split and the macros
- ``bist.rst``: March C- through the TAP on netlists, with a stuck read bit
- ``route-02.rst``: the closure run, from synthesis of the new RTL to the routed database, its signoff run and the ECO's trials
- ``eco-01.rst``: the ECO of route-02: macro clock skew, setup margin, why the routing round routes the whole block, and the fill step that failed after it
- ``route-03.rst``: the ECO's rounds moved before detailed routing, the ECO's routing of its own nets in a scratch block, and why detailed routing is slow
- ``route-04.rst``: where the router's time goes (worker set-up against routing, per 10 um square), the grid above M7 off while routing, sparse rail vias, and routing in two stages
- ``eco-02.rst``: why the ECO's routing round leaves corner spacings, and three tries at them
- ``release-1.0.rst``: the release run from a clean clone of commit 9d945e0, SIGNOFF PASS, and the
  two earlier attempts that did not finish
- ``eco-03.rst``: the corner spacings of the ECO's routing round found by the router's checker and
  patched
- ``route-06.rst``: gate copies by region (no gain, reverted), and the tree rule on the gated
  trees' roots found to set the router's slowest workers
- ``route-07.rst``: the tree rule off the gated roots in the flow, detailed routing in 43 min,
  the clock skew that it cost, and the ECO's skew round
- ``release-1.1.rst``: the release run of commit 48dd918, SIGNOFF PASS with the skew round in the
  ECO, and stage times on a slower machine
- ``release-1.2.rst``: the release run after the RTL repairs, the ECO's line-end patch on an
  escaped net name, the clock-pin slew round, and SIGNOFF PASS
